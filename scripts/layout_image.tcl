# =============================================================================
# layout_image.tcl  picture of the placed design
# =============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

# Supply nets are hidden, so that the cells and blockages show. Without the
# detailed view the viewer leaves cells this small out at 800 pixels.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(HTD_REPORTS)/htd_placed.png
