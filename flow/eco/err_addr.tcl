# STATUS.ERR_ADDR mapped by hand onto spare cells of release 1.2
# Each entry is a cell, its pin and the net it joins; a net that the layout lacks is made.
# The set term joins the enable of the sticky bits' clock gate, and the flop takes that gate's
# clock, so it sees an edge at a set, a STATUS write and in reset like the other sticky bits.

# write to an address with no writable register: neither CONTROL, STATUS nor configuration
set eco_connections {
    spare_registers_nor0 A _1705_
    spare_registers_nor0 B u_registers/_0066_
    spare_registers_nor0 Y eco_control_status_write_n
    spare_registers_nand0 A _1674_
    spare_registers_nand0 B _1675_
    spare_registers_nand0 Y eco_write_n
    spare_registers_nor1 A u_registers/_0125_
    spare_registers_nor1 B eco_write_n
    spare_registers_nor1 Y eco_other_write
    spare_registers_nand1 A eco_control_status_write_n
    spare_registers_nand1 B eco_other_write
    spare_registers_nand1 Y eco_addr_refused_n
    spare_registers_inv0 A eco_addr_refused_n
    spare_registers_inv0 Y eco_addr_refused
}

# enable of the sticky bits' clock gate
lappend eco_connections {*}{
    spare_registers_nor2 A u_registers/u_status_gate/_03_
    spare_registers_nor2 B eco_addr_refused
    spare_registers_nor2 Y eco_status_enable_n
    spare_registers_inv2 A eco_status_enable_n
    spare_registers_inv2 Y eco_status_enable
    u_registers/u_status_gate/u_icg ENA eco_status_enable
}

# ERR_ADDR: set, clear by writing 1 to bit 21 of STATUS, reset
# _0065_ is a STATUS write inverted, _0596_ is acc_wdata[21] inverted and net3432 the core reset
# inverted. The flop holds ERR_ADDR and its QN gives it inverted.
lappend eco_connections {*}{
    spare_registers_nor3 A u_registers/_0065_
    spare_registers_nor3 B _0596_
    spare_registers_nor3 Y eco_err_addr_clear
    spare_registers_nor4 A eco_err_addr_n
    spare_registers_nor4 B eco_err_addr_clear
    spare_registers_nor4 Y eco_err_addr_kept
    spare_registers_andor0 A1 net3432
    spare_registers_andor0 A2 eco_addr_refused
    spare_registers_andor0 B1 net3432
    spare_registers_andor0 B2 eco_err_addr_kept
    spare_registers_andor0 Y eco_err_addr_next
    spare_registers_flop0 D eco_err_addr_next
    spare_registers_flop0 CLK clknet_0_u_registers__0017_
    spare_registers_flop0 SE net2843
    spare_registers_flop0 SI u_registers/_0007_
    spare_registers_flop0 QN eco_err_addr_n
    u_registers/err_start$_SDFFE_PP0P_ SI eco_err_addr_n
}

# STATUS read: bit 21 of the read data register
# _0064_ is the STATUS address decode inverted and net1750 a read inverted. A read of STATUS
# gives 0 on the existing bit 21 terms, so the exclusive OR adds ERR_ADDR to them.
lappend eco_connections {*}{
    spare_registers_nor5 A u_registers/_0064_
    spare_registers_nor5 B eco_err_addr_n
    spare_registers_nor5 Y eco_status_err_addr
    spare_registers_inv3 A eco_status_err_addr
    spare_registers_inv3 Y eco_status_err_addr_n
    spare_c3r1_nor0 A eco_status_err_addr_n
    spare_c3r1_nor0 B net1750
    spare_c3r1_nor0 Y eco_read_err_addr
    spare_c3r1_xor0 A u_registers/_0319_
    spare_c3r1_xor0 B eco_read_err_addr
    spare_c3r1_xor0 Y eco_read_bit21
    u_registers/acc_rdata[21]$_DFFE_PP_ D eco_read_bit21
}

# the register of the synthesized RTL that each used spare flop holds, for equivalence by name
set eco_registers {
    spare_registers_flop0 u_registers/err_addr$_SDFFE_PP0P_
}
