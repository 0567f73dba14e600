# Misty-DC placement hooks, run around every placement stage

# join the supply pins of cells added since the power grid to VDD and VSS
global_connect

# keep a site free beside each tie cell
# A conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
