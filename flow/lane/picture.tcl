source $::env(FLOW_DIR)/common/load.tcl

read_physical_libraries
read_def $::env(RESULTS_DIR)/3_place.def

# The picture tool takes one display option an image: hiding the nets shows
# the cells under the rails.
save_image -width 640 -display_option {Nets/* false} \
  [file normalize $::env(RESULTS_DIR)/lane_place.png]

# The placed lane has no routes yet, so the congestion picture shows the
# estimate from pin boxes (RUDY).
save_image -width 480 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  [file normalize $::env(RESULTS_DIR)/lane_congestion.png]
