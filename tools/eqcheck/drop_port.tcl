lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

proc header_range {text top} {
  if {![regexp -indices "\\mmodule\\s+\\\\?$top\\M\[^;\]*;" $text range]} {
    error "no module $top"
  }
  return $range
}

lassign [header_range $text $top] start end
set header [string range $text $start $end]
foreach port $ports {
  if {![regsub "(\[(,\])\\s*$port\\s*,\\s*" $header {\1 } header]
      && ![regsub ",\\s*$port\\s*\\)" $header ")" header]} {
    error "$port is not in the port list of $top"
  }
}
set text [string replace $text $start $end $header]

foreach port $ports {
  set pattern "\\moutput(\\s+(wire\\s+)?(\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
  if {[regsub $pattern $text "wire\\1$port;" text] != 1} {
    error "$port has no single output declaration"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
