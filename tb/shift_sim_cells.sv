// Cells that the Liberty import leaves out: clock gates and physical-only cells

// Clock gate
// The latch is open while CLK is low, so an enable that changes at the rising edge
// reaches GCLK only at the next one.
`define SHIFT_SIM_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA; \
  input  SE; \
  input  CLK; \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`define SHIFT_SIM_ICG_ALL(vt) \
`SHIFT_SIM_ICG(ICGx1_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx2_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx2p67DC_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx3_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx4DC_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx4_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx5_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx5p33DC_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx6p67DC_ASAP7_75t_``vt) \
`SHIFT_SIM_ICG(ICGx8DC_ASAP7_75t_``vt)

`SHIFT_SIM_ICG_ALL(R)
`SHIFT_SIM_ICG_ALL(L)
`SHIFT_SIM_ICG_ALL(SL)

// Fill, tap and decap cells
`define SHIFT_SIM_EMPTY(name) \
module name; \
endmodule

`define SHIFT_SIM_EMPTY_ALL(vt) \
`SHIFT_SIM_EMPTY(FILLER_ASAP7_75t_``vt) \
`SHIFT_SIM_EMPTY(FILLERxp5_ASAP7_75t_``vt) \
`SHIFT_SIM_EMPTY(TAPCELL_ASAP7_75t_``vt) \
`SHIFT_SIM_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_``vt) \
`SHIFT_SIM_EMPTY(DECAPx1_ASAP7_75t_``vt) \
`SHIFT_SIM_EMPTY(DECAPx2_ASAP7_75t_``vt) \
`SHIFT_SIM_EMPTY(DECAPx4_ASAP7_75t_``vt) \
`SHIFT_SIM_EMPTY(DECAPx6_ASAP7_75t_``vt) \
`SHIFT_SIM_EMPTY(DECAPx10_ASAP7_75t_``vt)

`SHIFT_SIM_EMPTY_ALL(R)
`SHIFT_SIM_EMPTY_ALL(L)
`SHIFT_SIM_EMPTY_ALL(SL)
