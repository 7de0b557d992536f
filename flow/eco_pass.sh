#!/bin/sh
# One repair pass on the routed database (flow/eco.tcl)
# Usage: flow/eco_pass.sh OPENROAD THREADS, with BUILD_DIR, ECO_INPUT,
# ECO_OUTPUT and the pass's switches in the environment.
#
# The incremental route of a pass can stop with DRT-1231, a pin without an
# access point, on a pin that no edit touched, and a second route in the
# same session does not converge. The router reads back a wire end that it
# cut on a gcell line inside a pin (the reset pins of registers near the
# north edge), and flow/eco.tcl unroutes such nets before each route. Should
# the route still stop so, the pass is run again in a new session with
# ECO_FULL_ROUTE=1, where every net is routed afresh from its guides, as the
# detailed route stage routed them. Any other failure, or a second failure,
# ends the pass.
set -u
openroad=$1
threads=$2
attempt=$BUILD_DIR/logs/${ECO_OUTPUT}_incremental.log
"$openroad" -no_init -no_splash -threads "$threads" -exit flow/eco.tcl > "$attempt" 2>&1
status=$?
cat "$attempt"
if [ $status -ne 0 ] && grep -q 'DRT-1231' "$attempt"; then
  echo "eco: $ECO_OUTPUT stopped on a pin without an access point, run again with every net routed from its guides"
  ECO_FULL_ROUTE=1 "$openroad" -no_init -no_splash -threads "$threads" -exit flow/eco.tcl
  status=$?
  if [ $status -eq 0 ]; then
    echo "eco: $ECO_OUTPUT routed again in full after DRT-1231"
  fi
fi
exit $status
