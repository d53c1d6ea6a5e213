# Bad inputs of flow/route_retry.tcl: the router is replaced by a stand-in that stops with
# DRT-1231, as detailed_route does, naming the pin that RETRY_CASE gives.
#   stuck: a clock gate's SE pin, every time; the retries run out and the stage must stop
#   once:  the same pin once, then the route passes after one retry
#   ghost: a pin of no instance; the stage must stop at once
read_db $::env(RETRY_DB)
source flow/route_retry.tcl
set block [ord::get_db_block]
set gate NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne "NULL"} {
    set gate $inst
    break
  }
}
if {$gate eq "NULL"} {
  puts "FAIL no clock gate with a test enable in $::env(RETRY_DB)"
  exit 2
}
# the router prints the database's name, as this does
set pin [$gate getName]/SE
if {$::env(RETRY_CASE) eq "ghost"} {
  set pin no_such_instance/SE
}
set ::calls 0
rename detailed_route {}
proc detailed_route {args} {
  incr ::calls
  if {$::env(RETRY_CASE) eq "once" && $::calls > 1} {
    return
  }
  utl::error DRT 1231 "Pin $::pin does not have access point"
}
set retries [route_with_retry 2 {} -verbose 1]
puts "routed after $retries retries and $::calls calls"
