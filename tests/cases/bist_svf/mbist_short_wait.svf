! the hand-off SVF with the march cut to 60 TCK cycles, so DONE must still read 0
! TAP alone on the scan path, reset, then Run-Test/Idle
FREQUENCY 5.00E+07 HZ;
HDR 0;
HIR 0;
TDR 0;
TIR 0;
ENDIR IDLE;
ENDDR IDLE;
TRST ON;
TRST OFF;
STATE RESET;
STATE IDLE;
! IDCODE, selected by Test-Logic-Reset
SDR 32 TDI (00000000) TDO (20C2C001) MASK (FFFFFFFF);
! MBIST_START: a 1 requests the run at Update-DR
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 1 TDI (1) TDO (0) MASK (1);
! March C- on all 24 macros at once, 2,560 operations each
RUNTEST IDLE 60 TCK 1.20E-06 SEC ENDSTATE IDLE;
! MBIST_STATUS: DONE 1, RUNNING 0, OUTCOME 1 (accepted), fail flags 27:4 all 0
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 28 TDI (0000000) TDO (0000005) MASK (FFFFFFF);
