# Markers of the strict antenna deck, by rule, with each marker's worst ratio
set report_file [lindex $argv 0]
if { ![file exists $report_file] } {
  puts "check-antenna: FAIL, $report_file does not exist"
  exit 1
}
set channel [open $report_file]
set text [read $channel]
close $channel
if { ![regexp {<report-database>} $text] || ![regexp {</report-database>} $text] } {
  puts "check-antenna: FAIL, $report_file is not a complete marker database"
  exit 1
}

# MARKERS
set count 0
set rules {}
foreach {- item} [regexp -all -inline {<item>(.*?)</item>} $text] {
  if { ![regexp {<category>'?([^<']+)'?</category>} $item -> rule] } {
    puts "check-antenna: FAIL, a marker without a rule"
    exit 1
  }
  set worst 0.0
  foreach {- name value} [regexp -all -inline {\[#(sum_\w+)\] float: ([0-9.eE+-]+)} $item] {
    set worst [expr {max($worst, $value)}]
  }
  regexp {polygon: \(([0-9.]+),([0-9.]+);} $item -> x y
  regexp {<cell>([^<]+)</cell>} $item -> cell
  puts [format "  %-18s ratio %7.1f at (%s, %s) in %s" $rule $worst $x $y $cell]
  dict incr rules $rule
  incr count
}
dict for {rule number} $rules {
  puts "check-antenna: $rule $number"
}
if { $count > 0 } {
  puts "check-antenna: FAIL, $count markers"
  exit 1
}
puts "check-antenna: PASS, no marker"
