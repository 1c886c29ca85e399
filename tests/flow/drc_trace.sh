#!/usr/bin/env bash
# Checks of the DRC marker trace on crafted layouts and DEF
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
# CI's shell may lack the tool variables; the defaults are the installed ones
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PYTHON_EXE=${PYTHON_EXE:-python3}
[ -d "$FLOW_HOME/platforms/asap7" ] || { echo "FAIL drc_trace: no ASAP7 platform under $FLOW_HOME"; exit 2; }
"$PYTHON_EXE" -c "import klayout.db" 2> /dev/null || { echo "FAIL drc_trace: $PYTHON_EXE has no klayout module"; exit 2; }
command -v klayout > /dev/null || { echo "FAIL drc_trace: no klayout"; exit 2; }
cd "$root/tests/cases/drc_trace"
export PYTHONDONTWRITEBYTECODE=1
if "$PYTHON_EXE" test_drc_trace.py -v; then
  echo "all drc_trace checks passed"
else
  echo "FAIL drc_trace checks"
  exit 1
fi
