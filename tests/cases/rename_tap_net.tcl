# A routed database with one net that a change on spares taps under another
# name, as a base changed since the stage was written would have it.
read_db $::env(FAULT_IN)
set net [[[[ord::get_db] getChip] getBlock] findNet $::env(FAULT_NET)]
if {$net eq "NULL"} {
  error "no net $::env(FAULT_NET) to rename"
}
$net rename $::env(FAULT_NET)_renamed
write_db $::env(FAULT_OUT)
