source [file join [file dirname [info script]] platform.tcl]
puts [join $libs([lindex $argv 0]) " "]
