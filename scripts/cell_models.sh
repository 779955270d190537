#!/bin/bash
# writes the kit's cell models under the netlist's LVT, RVT and SLVT names: cell_models.sh OUTPUT
# The kit has RVT models only. The project's own clock-gate model replaces the kit's, and DFFASRHQNx1, which the
# design does not use, is left out because Icarus cannot read it. QN gets 20 ps so that a flop whose clock comes
# through a clock gate or clock buffer, some zero-delay steps late, still takes the old value of the flop before it,
# and a testbench that samples at the clock edge sees the value from before the edge.
set -uo pipefail

output=$1
[ -n "${FLOW_HOME:-}" ] || { echo "cell models: FLOW_HOME is not set"; exit 1; }
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in L R SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "/^module \(ICGx1\|DFFASRHQNx1\)_ASAP7_75t_$vt /,/^endmodule/d" \
    -e 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' "$kit"/asap7sc7p5t_*.v \
    || { echo "cell models: cannot read the cell models in $kit"; exit 1; }
done >"$output"
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/empty.v" >>"$output" \
  || { echo "cell models: cannot read $kit/empty.v"; exit 1; }
grep -q 'buf #0.02 (QN' "$output" || { echo "cell models: cannot add the QN delay to the flop models"; exit 1; }
