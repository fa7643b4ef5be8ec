s/if (!reference_linked) begin/if (1'b0) begin/
