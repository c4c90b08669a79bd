#!/bin/sh
# Writes simulation models of the kit cells and macro that the RTL instantiates, for local simulator runs.
# The SRAM model is the kit's own, with its per-access printing turned off; it is made at run time and never
# committed.
set -eu
out=${1:-build/sim_models}
mkdir -p "$out"
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"
cat > "$out/sky130_fd_sc_hd__sdlclkp_1.v" <<'MODEL'
`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
echo "$out"
