# Layout picture

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/rusizi_bpr/final/final.odb"}]
if {![file exists $odb]} {
  error "picture: $odb does not exist"
}
read_db $odb

# Draw cells, macros and signal wires, without the supply grid and fill
save_image -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE)
