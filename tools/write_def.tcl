# Layout database as DEF

foreach name {DB_IN DEF_OUT} {
    if {![info exists ::env($name)]} { error "write_def.tcl: $name is not set" }
}
puts "writing $::env(DEF_OUT) from $::env(DB_IN)"
read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
