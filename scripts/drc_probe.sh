#!/bin/bash
# Map which DRC windows a sign-off seed draws, without running the deck.
#   scripts/drc_probe.sh REVISION SEED [FOLDER]
# Starts `signoff run signoff/REVISION.toml --only drc --seed SEED -j 1`, waits until the run has
# written its 80 window files and started the deck on the first, stops the run (its own process
# group only), places the windows with scripts/drc_windows.py --no-report into FOLDER/REVISION_SEED.txt
# and deletes the run's folder (about 1 GB). A probe that ends without 80 placed windows leaves its
# map with the errors that drc_windows.py printed, and exits 1.
set -u
rev=$1
seed=$2
folder=${3:-build/drc_probe}
python=${PYTHON_EXE:-python3}
out=$folder/run_${rev}_$seed
map=$folder/${rev}_$seed.txt
mkdir -p "$folder"
rm -rf "$out"
setsid signoff run "signoff/$rev.toml" --only drc --seed "$seed" -j 1 --out "$out" > "$folder/${rev}_$seed.log" 2>&1 &
pid=$!
for _ in $(seq 1 720); do
    sleep 5
    count=$(ls "$out"/drc/window*.gds 2>/dev/null | wc -l)
    if [ "$count" -ge 80 ] && [ -e "$out/drc/window0.log" ]; then
        break
    fi
    kill -0 "$pid" 2>/dev/null || break
done
kill -- -"$pid" 2>/dev/null
sleep 2
kill -9 -- -"$pid" 2>/dev/null
"$python" scripts/drc_windows.py --no-report "$out:$seed" > "$map" 2>&1
status=$?
rm -rf "$out"
exit $status
