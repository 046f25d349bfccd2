#!/bin/bash
# Four-state reset check on a netlist
set -euo pipefail

netlist=${1:?usage: xcheck.sh NETLIST [PLUSARGS]}
shift
out=${XCHECK_OUT:-build/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# build the netlist with the kit's cell and SRAM models
echo "xcheck: building $netlist"
iverilog -g2012 -o $out/xcheck.vvp -s gzc_xcheck_tb tests/xcheck/gzc_xcheck_tb.v "$netlist" \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v 2>&1 | grep -v "sorry: ifnone" || true
test -s $out/xcheck.vvp

# run and read the verdict
echo "xcheck: running"
vvp -n $out/xcheck.vvp "$@" | tee $out/xcheck.log
grep -q "^xcheck: PASS" $out/xcheck.log
