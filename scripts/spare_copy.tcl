# spare groups on a copy of a placed database
read_db $::env(SPARE_COPY_DB)
set ::env(SPARE_CELLS) 1
source [file join [file dirname [info script]] .. flow spares.tcl]
detailed_placement
check_placement
write_def $::env(SPARE_COPY_DEF)
write_db [file rootname $::env(SPARE_COPY_DEF)].odb
