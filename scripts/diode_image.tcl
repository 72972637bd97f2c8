# =============================================================================
# diode_image.tcl  picture of the antenna diodes in front of an SRAM's pins
# =============================================================================

read_db $::env(HTD_IMAGE_ODB)

# The flow's diodes at the SRAM pins (flow/diodes.tcl) in the first
# highlight colour, the router's antenna repair diodes in the second
select -type Inst -name htd_diode_* -highlight 0
select -type Inst -name ANTENNA_* -highlight 1

save_image -width 1200 -area $::env(HTD_IMAGE_AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(HTD_IMAGE)

# Highlighting needs the GUI, which runs offscreen and stays open otherwise
exit
