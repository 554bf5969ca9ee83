! make test-handoff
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
! WRAPPER_FUNCTIONAL holds until the next wrapper instruction or a TAP reset
SIR 4 TDI (A) TDO (1) MASK (F);
SDR 1 TDI (0) TDO (0) MASK (1);
