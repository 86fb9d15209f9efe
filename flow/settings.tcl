# THREADS
set flow(threads) 4

# FLOORPLAN
set floorplan(utilization) 0.52
set floorplan(aspect) 1.6
# A fixed die as {width height} in um; empty sizes the die from the netlist at the utilization above
set floorplan(die) {}
set floorplan(core_margin) 20.0
set floorplan(halo) 20.0
set floorplan(spine) 80.0
set floorplan(street_min) 150.0
set floorplan(llr_channel) 80.0                ;# 40 um between the two 20 um halos, held by the read registers of both stores
set floorplan(stage_width) 240.0
set floorplan(street_corner) {60.0 40.0}  ;# um along and off the pin edge, kept free of logic at the street
set floorplan(band_u_share) 0.6      ;# of the height left to bands U and L
set floorplan(job_share) 0.6         ;# of the height beside the LLR stores, north of them

# The corridor holds the bus pins at two Metal3 tracks each, 108 um, over the burst buffers' halo
set floorplan(corridor) 128.52

# Units whose SRAM read registers are held along the SRAM's pin edge, and the strip's depth
set floorplan(read_units) {u_bb0 u_bb1 u_llr_apr0 u_llr_apr1 u_llr_det0 u_llr_det1}
set floorplan(read_depth) 15.12

# Unit instance, column, slot and orientation of each SRAM; R0 has its pins on the south edge
set floorplan(slots) {
  u_bb0        west    north  R0
  u_bb1        middle  north  R0
  u_fwd_lo     west    fwd    MX
  u_fwd_hi     middle  fwd    MX
  u_dec1_win0  west    win1   R0
  u_dec1_win1  middle  win1   R0
  u_dec0_win0  west    south  MX
  u_dec0_win1  middle  south  MX
  u_llr_apr0   east    apr0   R0
  u_llr_det0   east    det0   MX
  u_llr_apr1   east    apr1   R0
  u_llr_det1   east    det1   MX
}

# PINS
set pins(edge_layer) Metal4          ;# north and south
set pins(side_layer) Metal3          ;# west and east
set pins(clock_layer) Metal5         ;# fe_clk: its root net leaves the west edge on its own trunk layer
set pins(pitch) 1.92
set pins(bus_pitch) 0.84               ;# two Metal3 tracks, so global routing can enter every pin
set pins(bus_top) 4.2                ;# below the core's north edge

# ROUTING
set routing(signal_layers) Metal2-Metal5
set routing(clock_layers) Metal2-Metal5

# PLACEMENT
set place(density) 0.72
set place(keep_resize) 1           ;# the placer keeps its own buffering up to this overflow; 0 kept none and saved no area
set place(repair_args) {}
# The other SRAMs' read registers are placed freely, but none farther from its data pin than this (um)
set place(reach_units) {u_fwd_lo u_fwd_hi u_dec0_win0 u_dec0_win1 u_dec1_win0 u_dec1_win1}
set place(read_reach) 120.0
set place(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# SPARE CELLS
# About 1% of the synthesized cells, for later metal-only changes. Each region gets its share by its cell
# count and takes the mix in this order, so that even a small region holds flops and every kind of gate.
# Spare flops are scan flops, stitched into the chains with the others, so a later change that uses one
# keeps it testable.
set spares(share) 0.01
set spares(prefix) spare_
set spares(clock) clk
set spares(mix) {
  sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1
  sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1 sg13g2_buf_1 sg13g2_inv_1 sg13g2_sdfrbpq_1
}
# Placement regions by instance path, narrowest first
set spares(regions) {
  u_detector.u_bmu u_detector u_decoder0 u_decoder1 u_sequencer u_job_input u_result_output u_mbist
}

# REPAIR
set repair_slew 1.0                  ;# ns, on every net in the repair and route stages

# GLOBAL ROUTE
# Lower than the 0.65 and 0.5 that speed up detailed routing, which overflowed at the macro corners beside the street.
# With 0.3 and 0.15 on Metal3 and Metal5 the placement's estimate overflowed by 4 tracks at the corner of u_bb1's pin
# edge, which the router then cleared. The route stage takes Metal3 down to 0.20 for the same corner.
set route(adjustment) {Metal2 0.4 Metal3 0.25 Metal4 0.15 Metal5 0.10}

# SCAN
set scan(chains) {clk {0 1 2 3 4 5 6 7} fe_clk {8 9}}   ;# scan port bits of each clock's chains
set scan(band) 30.0                  ;# height of the serpentine's bands in um
set scan(synchronizers) {*_sync.stage*}
