# =============================================================================
# spare_image.tcl  picture of a few spare clusters, highlighted
# =============================================================================

read_db $::env(HTD_IMAGE_ODB)

# Spare cells in the first highlight colour, revision cells in the second
select -type Inst -name spare_* -highlight 0
select -type Inst -name u_rev.* -highlight 1

# Nets named in HTD_IMAGE_NETS in the next colours, for example the bits'
# nets of a revision change (make revision-image)
set colour 2
foreach net [expr {[info exists ::env(HTD_IMAGE_NETS)] ? $::env(HTD_IMAGE_NETS) : {}}] {
  select -type Net -name $net -highlight $colour
  incr colour
}

save_image -width 1200 -area $::env(HTD_IMAGE_AREA) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(HTD_IMAGE)

# Highlighting needs the GUI, which runs offscreen and stays open otherwise
exit
