# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps up to the M8 and M9 mesh, which the bumps feed
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width $::env(TOP_STACK_WIDTH) -spacing 0.096 \
  -pitch $::env(TOP_STACK_PITCH) -offset 1.0
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
# Keep 1 um between the wide M8 and M9 straps, which the spacing table asks of wires over 1 um,
# and each rail's M9 straps closer than a bump pad is wide, so that every pad meets one of them
add_pdn_stripe -grid top_grid -layer M8 -width $::env(TOP_ROW_MESH_WIDTH) -spacing 1.0 \
  -pitch $::env(TOP_ROW_MESH_PITCH) -offset 4.0
add_pdn_stripe -grid top_grid -layer M9 -width $::env(TOP_MESH_WIDTH) -spacing 1.0 \
  -pitch $::env(TOP_MESH_PITCH) -offset 4.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Land via stacks on every shard strap that an M6 strap crosses, the bus band included
define_pdn_grid -name shard_stacks -voltage_domains CORE -macro -cells $::env(TOP_BLOCK)
add_pdn_stripe -grid shard_stacks -layer M6 -width $::env(TOP_STACK_WIDTH) -spacing 0.096 \
  -pitch $::env(TOP_STACK_PITCH) -offset 1.0
# Stand the M7 straps over a shard right above its edge straps, which feed the flow-context
# macro columns, so that their current does not run along M6
add_pdn_stripe -grid shard_stacks -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 \
  -offset $::env(TOP_SHARD_STRAP_OFFSET)
add_pdn_connect -grid shard_stacks -layers {M5 M6}
add_pdn_connect -grid shard_stacks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid shard_stacks -layers {M7 M8}

# Strap over the FIFO macros and join their M4 rails
define_pdn_grid -name fifo_grid -voltage_domains CORE -macro -cells fakeregfile_128x64
# Give them M6 and M7 straps of their own as well, because the end caps lie beyond the last bump
# column and each FIFO draws its current through the few straps above it
add_pdn_stripe -grid fifo_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_FIFO_STRAP_PITCH) -offset 1.0
add_pdn_stripe -grid fifo_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_FIFO_STRAP_PITCH) -offset 0.5
add_pdn_stripe -grid fifo_grid -layer M7 -width 0.544 -spacing 0.16 -pitch $::env(TOP_FIFO_STRAP_PITCH) -offset 0.5
add_pdn_connect -grid fifo_grid -layers {M4 M5}
add_pdn_connect -grid fifo_grid -layers {M5 M6}
add_pdn_connect -grid fifo_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifo_grid -layers {M7 M8}
