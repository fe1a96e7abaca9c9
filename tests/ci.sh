#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    landing checks of the beamformer block
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED"
    fi
}

# Model and own checks
step model python3 -m unittest discover -s tests -p 'test_*.py' -v

# Function checks on the RTL
step function signoff run signoff/beamformer.toml -j 8 \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Flow through global placement, with its own checks
step flow make ci-flow

# Constraints and taps on the placed database
step early signoff run signoff/beamformer.toml -j 8 \
    --early build/beamformer/global_place.odb

echo "failed checks:${failures:- none}"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
