# ============================================================================
# sram_delay.mk : settings of the SRAM clock delay step of the top
# ============================================================================
#
# Each macro's clock arrival at SS in release 1.1, in ps (make clock-report
# on that release's final top of revision A), which flow/sram_delay.tcl
# aims at; and the buffers it may put in front of a gate, light to strong.
# The tops of revision B and of ECO 1 alone take revision A's routed top,
# and with it these delays.
SRAM_DELAY_TARGETS := \
  u_banks.g_bank[0].u_bank.u_macro 386.1  u_banks.g_bank[1].u_bank.u_macro 387.0 \
  u_banks.g_bank[2].u_bank.u_macro 395.1  u_banks.g_bank[3].u_bank.u_macro 394.6 \
  u_banks.g_bank[4].u_bank.u_macro 389.5  u_banks.g_bank[5].u_bank.u_macro 388.3 \
  u_banks.g_bank[6].u_bank.u_macro 383.7  u_banks.g_bank[7].u_bank.u_macro 376.0 \
  u_banks.g_bank[8].u_bank.u_macro 384.8  u_banks.g_bank[9].u_bank.u_macro 386.4 \
  u_banks.g_bank[10].u_bank.u_macro 393.1 u_banks.g_bank[11].u_bank.u_macro 393.4 \
  u_banks.g_bank[12].u_bank.u_macro 379.5 u_banks.g_bank[13].u_bank.u_macro 382.2 \
  u_banks.g_bank[14].u_bank.u_macro 375.8 u_banks.g_bank[15].u_bank.u_macro 375.6 \
  u_tags.g_copy[0].g_pair[0].u_macro.u_macro 434.1 u_tags.g_copy[0].g_pair[1].u_macro.u_macro 435.1 \
  u_tags.g_copy[1].g_pair[0].u_macro.u_macro 430.1 u_tags.g_copy[1].g_pair[1].u_macro.u_macro 428.5

SRAM_DELAY_CELLS := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L \
  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L

SRAM_DELAY_SETTINGS = TAP_ITER=3 TAP_TOL=6 TAP_TARGETS='$(SRAM_DELAY_TARGETS)' DELAY_CELLS='$(SRAM_DELAY_CELLS)'
