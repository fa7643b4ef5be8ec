#!/usr/bin/env bash
set -uo pipefail
name=$1
patch_file=$2
top=$3
template=$4
expected=$5
shift 5
sources=("$@")

work=$MUTANT_DIR/$name
wall=${MUTANT_WALL:-600}
rm -rf "$work"
mkdir -p "$work/in"

# MUTATED COPY
tests/mutants/apply.sh "$patch_file" "$work/copy" || exit 1
mutated=()
for source in "${sources[@]}"; do
    mutated+=("$work/copy/$source")
done

# REFERENCES AND NETLIST
gatesyn ref --top "$top" -o "$work/in/original.v" "${sources[@]}" > "$work/ref_original.log" 2>&1 || \
    { tail -20 "$work/ref_original.log"; exit 1; }
gatesyn ref --top "$top" -o "$work/in/mutant.v" "${mutated[@]}" > "$work/ref_mutant.log" 2>&1 || \
    { tail -20 "$work/ref_mutant.log"; exit 1; }
MUTANT_TOP=$top MUTANT_FILES="${mutated[*]}" gatesyn tools/mutant_synth.tcl "$work/synth" "$work/in/stages" > "$work/synth.log" 2>&1 || \
    { tail -20 "$work/synth.log"; exit 1; }
cp "$work/synth/$top.v" "$work/in/mutant_net.v"

# PROOFS
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the resolved folder and reads from in/ below it.
liberty=""
for vt in R L SL; do
    for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz \
                 OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        liberty="$liberty${liberty:+, }'$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group'"
    done
done

status=0
prove() {
    local job=$1
    local reference=$2
    local passing=$3
    sed -e "s#@REFERENCE@#$reference#g" -e "s#@TOP@#$top#g" -e "s#@NAME@#$job#g" -e "s#@LIBERTY@#$liberty#" \
        -e "s#@WALL@#$wall#" -e "s#@THREADS@#$NUM_CORES#" "$template" > "$work/$job.yaml"
    (cd "$work" && /usr/bin/time -f "%e s, %M KB" -o "$job.time" timeout $((wall + 120)) eqcheck --config "$job.yaml" > "$job.out" 2>&1)
    local exit_status=$?
    { grep -h "Verdict" "$work/$job.out"; grep -h "Found difference for\|diagnosis" "$work/$job.out" | head -3; } | \
        sed -e 's/^\(\[[^]]*\] \)*//' -e "s/^/$job: /"
    echo "$job: exit $exit_status, $(tail -1 "$work/$job.time")"
    if [ "$exit_status" -ne "$passing" ]; then
        echo "$job: the check passes only on exit $passing"
        status=1
    fi
}

# The mutant's netlist is proved against the original, and against the mutated text, so that the
# netlist is known to carry the change.
prove "${name}_original" original "$expected"
prove "${name}_mutant" mutant 0
exit $status
