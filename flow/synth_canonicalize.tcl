# PROCESSES WITHOUT ROMS
# Yosys turns constant case tables (the CORDIC's arctangent, the FFT's
# twiddles) into ROMs, and then merges the table's address register into the
# ROM's read port, which puts a new register behind the table: the RTL's
# u_demod_dp.iter and u_pfb_fft.twiddle_2 then have no partner in the
# netlist, and the registers fed by the tables (cz, operand_w) differ from
# the RTL register by register (the rtl check of run A). The processes are
# converted here without proc_rom, so each table stays logic between the
# RTL's own registers. Run before synthesis's own proc, which then has
# nothing left to do.
yosys proc -norom
