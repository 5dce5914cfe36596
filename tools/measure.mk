# ---------------------------------------------------------------------------
# measure.mk    Timing tool command of the measurement script
# ---------------------------------------------------------------------------

# The routed database is laypnr's own, which OpenROAD cannot read
MEASURE_STA_NAME    := laypnr
MEASURE_STA_COMMAND  = laypnr -no_splash -no_init -threads $(MEASURE_THREADS) -exit
