! make test-handoff
FREQUENCY 5.00E+07 HZ;
HIR 0;
TIR 0;
HDR 0;
TDR 0;
ENDIR IDLE;
ENDDR IDLE;
! TAP reset; IDCODE is selected in Test-Logic-Reset
TRST ON;
TRST OFF;
STATE RESET;
STATE IDLE;
SDR 32 TDI (00000000) TDO (20001001) MASK (FFFFFFFF);
! start March C- on all 13 macros: the start level goes from 0 to 1
SIR 4 TDI (4) TDO (1) MASK (F);
SDR 1 TDI (1) TDO (0) MASK (1);
! run of 2565 core cycles at 800 MHz
RUNTEST IDLE 200 TCK 4.00E-06 SEC ENDSTATE IDLE;
! status: bit 0 running, 1 done, 2 pass, 15:3 fail bits 0 to 12
SIR 4 TDI (5) TDO (1) MASK (F);
SDR 16 TDI (0000) TDO (0006) MASK (FFFF);
