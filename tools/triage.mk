# ---------------------------------------------------------------------------
# triage.mk    Timing tool command of the path triage
# ---------------------------------------------------------------------------

# The routed database is laypnr's own, which OpenROAD cannot read
TRIAGE_STA_COMMAND = laypnr -no_splash -no_init -threads $(TRIAGE_THREADS) -exit
