# Sweep started at gap cycle 0, without the drain, so the last counts of a
# deep queue land among the write-backs
s/FIRST_WRITE_BACK = DRAIN + 1 + RES_LATENCY;/FIRST_WRITE_BACK = 1 + RES_LATENCY;/
