# spare cells, each cluster of this mix; the kit has no multiplexer, and an AOI21 or OAI21 with an inverter stands
# in for one
set spare_mix {
  INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2xp5_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
  TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1
}
set spare_clock_port clk
set scan_enable_port scan_en

# a grid over the core whose columns fall on the west strip, the tile column and the east strip, each cell of it that
# holds registers with a cluster at their centre, and clusters beside the control logic. A group of one register gets
# its cluster beside it again after the last timing-driven placement: the op buffer's op_ready, and the output
# buffer's beat_taken, which issue and the snapshot pull north of the output buffer's srams
set spare_grid_pitch {33.0 50.0}
set spare_control {
  {u_issue.*} 1
  {u_ring_node.*} 2
  {u_snapshot.*} 1
  {u_sample_buffer.*} 1
  {u_collector.*} 1
  {u_output_buffer.beat_taken*} 1
  {u_op_buffer.op_ready*} 1
}
set spare_anchor {u_op_buffer.op_ready* 10.0}
set spare_clusters 35
# a cell's half-diagonal is 30 um, and a cluster stands at the centre of its cell's registers rather than of the cell
set spare_register_distance 35.0
