# Picture of the global route's congestion, for the run records
#
# Global routing runs again on the database given (CONGESTION_ODB, the
# global-route stage's result), with the layers and adjustment of the level's
# flow (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, LAYER_ADJUSTMENT), and the
# routing congestion heat map is written as a table of grid cells
# (CONGESTION_CSV). The flow's own global route does
# not keep its grid in the database, so this route is a second one on the
# same netlist and placement. Run in the GUI build, headless:
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit congestion_map.tcl
# scripts/congestion_png.py draws the table.
read_db $::env(CONGESTION_ODB)
set range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $range $::env(LAYER_ADJUSTMENT)
set_routing_layers -signal $range -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 50 -verbose
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
