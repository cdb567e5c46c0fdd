#!/usr/bin/env bash
# Usage: scripts/reset_x.sh OUT_DIR RTL_FILE...
set -euo pipefail
out=$1
shift
mkdir -p "$out"
export TMPDIR=/tmp

# Yosys reads the SystemVerilog as the other tools do and writes plain Verilog that Icarus can take.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $lib; read_verilog -lib -sv tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv; read_slang $* --top lse_slice --unroll-limit=100000; hierarchy -top lse_slice; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/lse_slice_rtl.v"

# Kit cells come from the platform's models, the macros from our own overwrite models.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  tests/reset_x/reset_x_tb.v "$out/lse_slice_rtl.v" tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" 2> "$out/iverilog.log" || {
  cat "$out/iverilog.log"
  exit 1
}
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^reset_x: PASS" "$out/reset_x.log"
