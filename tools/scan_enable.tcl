# Scan enable buffer tree, after the flow's design repair
#
# The router leaves a port under set_case_analysis unbuffered, so scan_en
# would drive every scan flop from its pin. -case_ports has it buffered like
# any other net.

repair_design -case_ports -verbose

set net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "Scan enable: the pin drives [llength [$net getITerms]] loads after repair"
