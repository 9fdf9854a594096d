# Endpoints whose logic the first ECO changes or adds, as the patched RTL
# names them in the synthesized netlist. Each line is a register (its next
# state), a macro input pin (INSTANCE/PIN) or an output port, and may hold *.
# The equivalence check of the ECO netlist with the patched RTL finds any
# endpoint left out.

# the table and link clear after a core reset, and the units held in reset
# meanwhile
register clear_rst
register memory_clear
register clear_index[*]
register allocator_rst
register bank_rst[*]
register drain_rst
register apb_core_rst
register u_front.ingress_rst
register u_front.intake_rst
register u_front.tracker_rst
register u_front.status_rst
register g_bank[*].u_bank.clear_q
register g_bank[*].u_bank.clear_index_q[*]
register u_front.u_tracker.clear_q
register u_front.u_tracker.clear_index_q[*]
pin g_bank[*].u_bank.u_link_ram.u_sram/ce_in
pin g_bank[*].u_bank.u_link_ram.u_sram/we_in
pin g_bank[*].u_bank.u_link_ram.u_sram/addr_in[*]
pin g_bank[*].u_bank.u_link_ram.u_sram/wd_in[*]
pin u_front.u_tracker.g_table[*].u_table.u_sram/wen_in
pin u_front.u_tracker.g_table[*].u_table.u_sram/waddr_in[*]
pin u_front.u_tracker.g_table[*].u_table.u_sram/wdata_in[*]
pin u_front.u_tracker.u_context_table.u_sram/wen_in
pin u_front.u_tracker.u_context_table.u_sram/waddr_in[*]
pin u_front.u_tracker.u_context_table.u_sram/wdata_in[*]
