#!/bin/bash
# Rebuild one layout trial of the speed-grade work from its commits and give its power.
#
#   scripts/trial_rebuild.sh ROOT NAME BASE [COMMIT...]
#
# Clones this repository into ROOT/NAME/main, checks out BASE, cherry-picks each COMMIT on it
# (the changes that the trial ran with before they were committed), links an empty build folder,
# and runs: make gds, make check_targets (cells, area, SLVT share, hold buffers), and the sign-off's
# power check of the 1,105.92 MHz level (signoff run signoff/tdoa.toml --only power) on the
# trial's routed layout. Logs go to ROOT/NAME/*.log; the figures are printed at the end.
# Written for speed-1 (runs/speed-1.rst, "Power of the trials"); the flow and sign-off keep their
# own fixed thread counts, so a rebuild repeats the trial's layout.
set -euo pipefail
if [ $# -lt 3 ]; then
    echo "usage: $0 ROOT NAME BASE [COMMIT...]" >&2
    exit 2
fi
root=$1 name=$2 base=$3
shift 3
here=$(git rev-parse --show-toplevel)
dir=$root/$name
if [ -e "$dir" ]; then
    echo "error: $dir exists; remove it first" >&2
    exit 2
fi
mkdir -p "$dir/build"
git clone -q "$here" "$dir/main"
cd "$dir/main"
git checkout -q -b trial "$base"
for commit in "$@"; do
    if ! git cherry-pick -X theirs --no-edit "$commit" > "$dir/pick.log" 2>&1; then
        echo "error: cherry-pick of $commit on $base failed (see $dir/pick.log)" >&2
        exit 1
    fi
done
ln -sfn ../build build
make gds > "$dir/flow.log" 2>&1 || { tail -20 "$dir/flow.log"; exit 1; }
make check_targets > "$dir/targets.log" 2>&1 || { tail -20 "$dir/targets.log"; exit 1; }
signoff run signoff/tdoa.toml --only power -j 4 --out build/power > "$dir/power.log" 2>&1 \
    || { tail -20 "$dir/power.log"; exit 1; }
grep -E '^(utilization|slvt_share_count|hold_buffer_area) ' "$dir/targets.log"
grep -E '^(PASS|FAIL) +power|power_mw' "$dir/power.log" || { echo "error: no power figure in $dir/power.log" >&2; exit 1; }
