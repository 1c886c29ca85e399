# Read one master's SDC on its stand-in and write back what sta applied
# Environment: ROOT, MASTER, NETLIST, OUT
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $::env(NETLIST)
link_design $::env(MASTER)

# The SDC finds the shared settings relative to the project root
cd $::env(ROOT)
sta::redirect_string_begin
set failed [catch {source constraints/$::env(MASTER).sdc} message]
set report [sta::redirect_string_end]
if {$failed} {
  puts "ERROR constraints/$::env(MASTER).sdc: $message"
  exit 2
}
set file [open $::env(OUT).read w]
puts $file $report
close $file

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set file [open $::env(OUT).setup w]
puts $file $report
close $file

write_sdc -no_timestamp $::env(OUT).sdc
set file [open $::env(OUT).done w]
close $file
