! the hand-off procedure as another writer might lay it out: lower case, statements
! across lines and several on a line, // comments, STATE with a path, RUNTEST by time
frequency 5E7 HZ;
TRST ON; TRST OFF;
STATE RESET IDLE;
SDR 32 TDI(00000000)
   TDO (20C2
        C001) // split value
   MASK (FFFFFFFF);
SIR 4 TDI (8) TDO (1) MASK (F); SDR 1 TDI (1);
RUNTEST 3.0E-06 SEC;
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 28 TDI (0000000) TDO (0000005) MASK (FFFFFFF);
