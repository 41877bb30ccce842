# Copy of a database with the clock port cut off from its tree, so that clk
# reaches no register.
foreach name {CLOCK_DB BAD_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "make_bad: $name is not set"
    exit 1
  }
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "make_bad: $::env(CLOCK_DB) has no net on the port clk"
  exit 1
}
set cut 0
foreach iterm [[$port getNet] getITerms] {
  $iterm disconnect
  incr cut
}
puts "make_bad: $cut pins taken off the net of clk"
write_db $::env(BAD_DB)
