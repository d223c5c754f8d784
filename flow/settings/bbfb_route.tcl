# clock tree
# SLVT buffers keep the run from the port to the lane pins near 220 ps at SS,
# which leaves the lanes' own trees their 350 ps within the 595 ps from the port.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_routing_layers M4-M6
set sram_clock_pin clk

# hold repair
# The delay cells are barred by the kit's *xp* pattern. Repair may use them
# because each tap macro input needs 50 ps of hold.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5.0

# Repair stops with an error once its buffers pass this share of the instance
# count. Most hold endpoints of the top are scan inputs and macro inputs among
# few other cells, so the count share runs about twice the area share, which
# is the limit and is written to the stage summary.
set hold_buffer_limit 20.0

# global route
set layer_adjustment 0.25

# fill
# Decap cells are left out because, placed after routing, they can break
# spacing to the wires.
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# detailed route
# The top's ECO removes every wire and routes the whole top again after its
# repair (see the ECO settings), so its route stage stops at the global
# route, and the ECO repairs on the global-route estimate. The first routed
# top spent 139 minutes in a detailed route whose wires the ECO then removed.
set route_detailed 0
