# Endpoints whose logic the first ECO changes or adds, as the patched RTL
# names them in the synthesized netlist. Each line is a register (its next
# state), a macro input pin (INSTANCE/PIN) or an output port, and may hold *.
# The equivalence check of the ECO netlist with the patched RTL finds any
# endpoint left out.

# an unopened context reads as zeros
register u_front.u_tracker.s1_from_table[*]

# the link clear after a core reset and the units held in reset meanwhile
register clear_rst
register link_clear
register link_clear_index[*]
register allocator_rst
register bank_rst[*]
register drain_rst
register apb_core_rst
register u_front.ingress_rst
register u_front.intake_rst
register u_front.tracker_rst
register u_front.status_rst
pin g_bank[*].u_bank.u_link_ram.u_sram/ce_in
pin g_bank[*].u_bank.u_link_ram.u_sram/we_in
pin g_bank[*].u_bank.u_link_ram.u_sram/addr_in[*]
pin g_bank[*].u_bank.u_link_ram.u_sram/wd_in[*]
