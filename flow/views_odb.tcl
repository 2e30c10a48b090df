# Routed database of the hand-off

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)
write_db $::env(VIEWS_ODB)
puts "Wrote $::env(VIEWS_ODB)"
