foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
if {[info exists env(TILE_LEF)]} {
    read_lef $env(TILE_LEF)
}
read_db $env(DATABASE)
set spare_table $env(SPARE_TABLE)
source [file dirname [info script]]/spare_table.tcl
