u_core.u_regs.read_word[1]$_DFFE_PN0P_ D
u_core.u_regs.read_word[2]$_DFFE_PN0P_ D
u_core.u_regs.read_word[6]$_DFFE_PN0P_ D
u_core.u_regs.error_flag$_DFF_PN0_ D
u_core.u_stream.missed_flag_hold$_DFFE_PN0P_ D
u_core.u_stream.missed_flag_hold$_DFFE_PN0P_ RESET_B
u_core.u_stream.missed_pending$_DFF_PN0_ D
u_core.u_stream.missed_pending$_DFF_PN0_ RESET_B
u_core.u_regs.errors[6]$_DFF_PN0_ D
u_core.u_regs.errors[6]$_DFF_PN0_ RESET_B
