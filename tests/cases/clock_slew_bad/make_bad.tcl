# Copy of a database with the clock pin of one SRAM taken off its net, so
# that the macro is clocked by nothing.
foreach name {CLOCK_DB BAD_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "make_bad: $name is not set"
    exit 1
  }
}
read_db $::env(CLOCK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    puts "make_bad: [$inst getName] has no net on its clk pin"
    exit 1
  }
  $pin disconnect
  puts "make_bad: clk of [$inst getName] taken off its net"
  write_db $::env(BAD_DB)
  exit 0
}
puts "make_bad: $::env(CLOCK_DB) has no macro"
exit 1
