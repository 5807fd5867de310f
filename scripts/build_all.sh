#!/bin/bash
# Both levels from a clean checkout to GDS, both sign-off runs and the own checks (signoff); with the hand-off views,
# their checks, the abstract checks and the IR maps on the same build (release)
#
# The tile's sign-off run goes alongside the cluster's build, and the scan shift, four-state and copy IR checks (and
# for a release the hand-off views) alongside the cluster's sign-off run. A failed build, or a tile that fails its
# sign-off, stops here before the cluster's sign-off; after that every step runs, and the script fails at the end
# unless both runs end in SIGNOFF PASS and every check passes. The timing models of each corner are written side by
# side, each in its own session. RECORD names the levels whose sign-off run also renews their rows of
# runs/signoff.csv, after a change that moves their figures.
set -u
mode=${1:-signoff}
out=build/signoff
mkdir -p "$out"
failed=""

record() {
    case " ${RECORD:-} " in
        *" $1 "*) echo --record ;;
    esac
}

make -j4 tile-final tile-gds tile-views || { echo "make $mode: FAIL: tile build"; exit 1; }
signoff run signoff/noc_tile.toml $(record noc_tile) --out "$out/noc_tile" > "$out/noc_tile.log" 2>&1 &
tile=$!
make cluster-final cluster-gds || failed="$failed cluster-build"
wait "$tile"
cat "$out/noc_tile.log"
grep -q '^SIGNOFF PASS' "$out/noc_tile.log" || failed="$failed noc_tile"
if [ -n "$failed" ]; then
    echo "make $mode: FAIL:$failed; the cluster's sign-off and the other checks not run"
    exit 1
fi

signoff run signoff/noc_cluster.toml $(record noc_cluster) --out "$out/noc_cluster" > "$out/noc_cluster.log" 2>&1 &
cluster=$!
if [ "$mode" = release ]; then
    make -j3 handoff-views > "$out/handoff-views.log" 2>&1 &
    views=$!
fi
for check in scan-shift four-state copy-ir; do
    make "$check" > "$out/$check.log" 2>&1 || failed="$failed $check"
    tail -5 "$out/$check.log"
done
wait "$cluster"
cat "$out/noc_cluster.log"
grep -q '^SIGNOFF PASS' "$out/noc_cluster.log" || failed="$failed noc_cluster"
for check in flat-timing layout-figures; do
    make "$check" || failed="$failed $check"
done

if [ "$mode" = release ]; then
    wait "$views" || failed="$failed handoff-views"
    tail -5 "$out/handoff-views.log"
    for check in handoff cluster-band-check abstract-check abstract-trial ir-maps; do
        make "$check" > "$out/$check.log" 2>&1 || failed="$failed $check"
        tail -5 "$out/$check.log"
    done
fi

if [ -n "$failed" ]; then
    echo "make $mode: FAIL:$failed"
    exit 1
fi
echo "make $mode: PASS, both levels signed off and every check passed"
