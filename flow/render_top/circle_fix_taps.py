# =============================================================================
# circle_fix_taps.py : input nets of the circle fix in each table loader
# =============================================================================

# Registers by symbol, under a port's prefix, as the RTL names them
REGISTERS = {
    "mv":   "u_table_loader.moved_valid",
    "ph0":  "u_table_loader.phase[0]",
    "ph1":  "u_table_loader.phase[1]",
    "wg0":  "u_table_loader.word_group[0]",
    "wg4":  "u_table_loader.word_group[4]",
    "wo0":  "u_table_loader.word_object[0]",
    "wo1":  "u_table_loader.word_object[1]",
    "k0_0": "u_registers.g_object[0].kind[0]",
    "k1_0": "u_registers.g_object[0].kind[1]",
    "k0_1": "u_registers.g_object[1].kind[0]",
    "k1_1": "u_registers.g_object[1].kind[1]",
    "k0_2": "u_registers.g_object[2].kind[0]",
    "k1_2": "u_registers.g_object[2].kind[1]",
}

# The taps lie in the fan-in of the table bus register.
ROOTS = [f"u_table_loader.cfg_data[{bit}]" for bit in range(32)] \
      + [f"u_table_loader.cfg_addr[{bit}]" for bit in range(8)]

# Functions of the register values. kind_all[word_object] is 0 for the
# absent object 3.
TAPS = {
    "word_full":   "~mv & wg4 & wg0",
    "circle":      "(~wo1 & ~wo0 & k1_0 & ~k0_0) | (~wo1 & wo0 & k1_1 & ~k0_1) | (wo1 & ~wo0 & k1_2 & ~k0_2)",
    "phase_0":     "ph0",
    "phase_1_low": "~ph1",
    "not_object_0": "wo0 | wo1",
    "not_object_1": "~wo0 | wo1",
    "not_object_2": "wo0 | ~wo1",
}
