#!/bin/bash
# Unit tests of the RTL against the reference model, then the whole-block runs.
set -u
cd "$(dirname "$0")/../.."
export UNIT_BUILD=${UNIT_BUILD:-$PWD/build/unit}
status=0

run() {
    echo "== $*"
    if ! "$@"; then
        echo "FAILED: $*"
        status=1
    fi
}

run python3 tests/unit/line_buffer/run.py
run python3 tests/unit/guided_filter/divider.py
run python3 tests/unit/guided_filter/run.py
run python3 tests/unit/expander/run_expander_test.py
run python3 tests/unit/statistics/run_statistics.py
run python3 tests/unit/input_stage/run_input_stage.py
run python3 tests/unit/input_stage/run_integration.py
exit $status
