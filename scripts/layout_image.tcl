# =============================================================================
# layout_image.tcl  picture of the placed or routed design
# =============================================================================

# The placed database of the flow by default; HTD_IMAGE_ODB and HTD_IMAGE
# name another database and picture, such as the final one.
if {[info exists ::env(HTD_IMAGE_ODB)]} {
  set odb   $::env(HTD_IMAGE_ODB)
  set image $::env(HTD_IMAGE)
} else {
  set odb   $::env(RESULTS_DIR)/3_place.odb
  set image $::env(HTD_REPORTS)/htd_placed.png
}
read_db $odb

# Supply nets are hidden, so that the cells and blockages show. Without the
# detailed view the viewer leaves cells this small out at 800 pixels.
if {![info exists ::env(HTD_IMAGE_AREA)]} {
  save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} \
    $image
} else {
  # A window in um, x0 y0 x1 y1, with the supply grid and without signal nets
  save_image -width 1000 -area $::env(HTD_IMAGE_AREA) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Misc/Detailed view} true} \
    $image
}
