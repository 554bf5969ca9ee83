! make test-handoff
! rst_n and apb_rst_n are held low from before TRST ON until after the capture, because the SVF cannot drive them.
! scan_mode and scan_en are high, as in every external test load.
! After this file the chains are loaded from wrapper_extest_reset_load.csv, scan_en is set low,
! and the outputs at the capture edge are compared with wrapper_extest_reset_outputs.csv.
FREQUENCY 5.00E+07 HZ;
HIR 0;
TIR 0;
HDR 0;
TDR 0;
ENDIR IDLE;
ENDDR IDLE;
! TAP reset; the wrapper is in functional mode
TRST ON;
TRST OFF;
STATE RESET;
STATE IDLE;
! WRAPPER_EXTEST holds until the next wrapper instruction or a TAP reset
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 1 TDI (0) TDO (0) MASK (1);
