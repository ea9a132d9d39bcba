#!/usr/bin/env bash
# the checks of every landing; each step counts as passed or failed, and the run fails if any fails
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

mkdir -p build/ci

# signoff exits 0 on PASS, OPEN (every miss listed) and PARTIAL (--only, --early)

step lock signoff lock
step model python3 -m pytest -q -p no:cacheprovider model
step part-function signoff run signoff/lmap_part.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff_part_function
step top-function signoff run signoff/lmap_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff_top_function
step part-flow make ci-flow
step part-early signoff run signoff/lmap_part.toml --early build/lmap_part/results/ihp-sg13g2/lmap_part/base/3_3_place_gp.odb -j "$jobs" --out build/ci/signoff_part_early
step top-netlist make top-early-netlist
step top-early signoff run signoff/lmap_top.toml --early build/lmap_top_early/lmap_top.v -j "$jobs" --out build/ci/signoff_top_early
step floorplan make check-floorplan
step mbist make sim-mbist
step reset-domains make check-reset-domains
step mode-constraints make check-mode-constraints
step antenna-selftest make check-antenna-strict-selftest

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
