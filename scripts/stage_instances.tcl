# Names of the instances of a saved stage that match a pattern, one a line.
set stage_file $::env(STAGE_DB)
set list_file $::env(LIST_FILE)
if {![file exists $stage_file]} {
  error "no database $stage_file"
}
read_db $stage_file
set out [open $list_file.new w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $::env(NAME_PATTERN) [$inst getName]]} {
    puts $out [$inst getName]
    incr count
  }
}
close $out
file rename -force $list_file.new $list_file
puts "stage_instances: $count instances in $stage_file"
