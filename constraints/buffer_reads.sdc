# BUFFER READS
# Each buffer macro and its edge registers hang under one clock gate that the read phase opens on every
# other core edge, in every register state. A read that B_CLK launches is therefore loaded by the same
# registers two edges later, and the next edge that loads them is also the next read of that macro.
foreach buffer {0 1 2 3} {
    set read_clock_pin [get_pins u_buf$buffer.u_mem/B_CLK]
    set edge_registers [get_cells "u_mixer.buf_edge${buffer}*"]
    # Two-cycle read, from the macro's clock pin to its own edge registers only, proven by make prove-reads
    set_multicycle_path -setup 2 -from $read_clock_pin -to $edge_registers
    # Hold stays at the launch edge, where the registers load the read of two edges before
    set_multicycle_path -hold 1 -from $read_clock_pin -to $edge_registers
}
