// Shared sizes, formats and the pair schedule of the TDOA estimator.
package tdoa_pkg;

  // SIZES
  localparam int NUM_TRP = 8;
  localparam int NUM_PAIRS = 28;
  localparam int NUM_BINS = 512;
  localparam int BANK_WORDS = 128;
  localparam int SLOTS = 2;             // solver pair-store slots, one descriptor each

  // STORED BIN
  localparam int PHASE_BITS = 12;
  localparam int WEIGHT_BITS = 4;

  // LANE AND RESULT FORMATS
  localparam int SAMPLE_BITS = 12;
  localparam int MAG_BITS = 13;
  localparam int DELAY_BITS = 16;       // 1/64 of an IFFT sample, two's complement
  localparam int QUALITY_BITS = 8;

  // CONFIGURATION REGISTER INDEX
  localparam logic [7:0] REG_REF_TRP = 8'd0;
  localparam logic [7:0] REG_TRP_ENABLE = 8'd1;
  localparam logic [7:0] REG_WINDOW_START = 8'd2;
  localparam logic [7:0] REG_WINDOW_LENGTH = 8'd3;
  localparam logic [7:0] REG_DETECT_THRESHOLD = 8'd4;
  localparam logic [7:0] REG_OUTLIER_THRESHOLD = 8'd5;

  // OCCASION STATUS BITS
  localparam int STATUS_SHORT = 0;      // an enabled TRP sent fewer than 256 beats
  localparam int STATUS_OVERFLOW = 1;   // beats past 256 were dropped
  localparam int STATUS_TAG_CLOSE = 2;  // closed by a tag change, without in_last
  localparam int STATUS_DISABLED = 3;   // beats of a disabled TRP were dropped
  localparam int STATUS_REF_ABSENT = 4; // the reference TRP is not present

  // Descriptor copied out of a bank buffer when the scheduler starts an occasion.
  typedef struct packed {
    logic [3:0] tag;
    logic [2:0] ref_trp;
    logic [7:0] present;
    logic [7:0] status;
    logic [8:0] window_start;
    logic [6:0] window_length;          // 1 to 64
    logic [12:0] detect_threshold;
    logic [15:0] outlier_threshold;
    logic [4:0] runnable_pairs;         // pairs whose TRPs are both present, 0 to 28
  } descriptor_t;

  // Pair index of TRPs a < b, in lexicographic order: (0,1) is 0, (6,7) is 27.
  function automatic logic [4:0] pair_index(input logic [2:0] a, input logic [2:0] b);
    int base;
    base = (int'(a) * (15 - int'(a))) / 2;
    return 5'(base + int'(b) - int'(a) - 1);
  endfunction

  function automatic logic [2:0] pair_first(input logic [4:0] index);
    int remaining;
    int trp;
    remaining = int'(index);
    trp = 0;
    for (int a = 0; a < 7; a++) begin
      if (remaining >= 7 - a && trp == a) begin
        remaining -= 7 - a;
        trp = a + 1;
      end
    end
    return 3'(trp);
  endfunction

  function automatic logic [2:0] pair_second(input logic [4:0] index);
    logic [2:0] a;
    a = pair_first(index);
    return 3'(int'(index) - ((int'(a) * (15 - int'(a))) / 2) + int'(a) + 1);
  endfunction

  // Schedule position (0 to 27) to pair index: seven rounds of four disjoint pairs.
  function automatic logic [4:0] schedule_pair(input logic [4:0] position);
    int round;
    int member;
    int a;
    int b;
    round = int'(position) / 4;
    member = int'(position) % 4;
    if (member == 0) begin
      a = round;
      b = 7;
    end else begin
      a = (round + member) % 7;
      b = (round + 7 - member) % 7;
    end
    if (a > b) begin
      return pair_index(3'(b), 3'(a));
    end
    return pair_index(3'(a), 3'(b));
  endfunction

endpackage
