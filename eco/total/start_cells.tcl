# Every instance of the start database with its master, for the cone extraction
read_db $::env(ODB)
set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file
