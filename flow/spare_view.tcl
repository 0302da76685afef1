foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
if {[info exists env(TILE_LEF)]} {
    read_lef $env(TILE_LEF)
}
read_db $env(DATABASE)
set spare_table $env(SPARE_TABLE)
if {[info exists env(SPARES_USED)]} {
    set spare_used $env(SPARES_USED)
    if {$spare_used eq ""} {
        error "spare table: SPARES_USED is set but empty"
    }
    set spare_eco [expr {[info exists env(SPARE_ECO)] ? $env(SPARE_ECO) : ""}]
}
source [file dirname [info script]]/spare_table.tcl
