# spare cells, each cluster of this mix; the kit has no multiplexer, and an AOI21 or OAI21 with an inverter stands
# in for one
set spare_mix {
  INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2xp5_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
  TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1
}
set spare_clock_port clk
set scan_enable_port scan_en

# a 6 x 3 grid over the core, each cell of it with a cluster at the centre of its registers, and two clusters each
# beside the sequencer and the accumulators' control
set spare_grid_pitch {17.154 17.1}
set spare_control {
  {u_sequencer.*} 2
  {g_lane*.u_accumulator.*} 2
}
set spare_clusters 22
# a cell's half-diagonal is 12.1 um, and a cluster stands at the centre of its cell's registers
set spare_register_distance 13.0
