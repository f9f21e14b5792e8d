# Scan enable pin tied off

# Tie the SE pin of the first trim code register low, as a netlist whose synthesis or repair had cut it
# from the scan enable tree would. That pin must be reported as not reached from scan_en.
set tied_pin [lindex [lsort [lmap pin [get_pins u_trim.code*/SE] {get_full_name $pin}]] 0]
make_instance scan_en_case_tie TIELOx1_ASAP7_75t_R
make_net scan_en_case_tie_net
connect_pin scan_en_case_tie_net scan_en_case_tie/L
disconnect_pin [get_full_name [get_nets -of_objects [get_pins $tied_pin]]] $tied_pin
connect_pin scan_en_case_tie_net $tied_pin
puts "scan_en_arrival: tied $tied_pin low"
