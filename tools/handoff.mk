# ---------------------------------------------------------------------------
# handoff.mk    Layout tool command of the hand-off views
# ---------------------------------------------------------------------------

# The routed database is laypnr's own, which OpenROAD cannot read
HANDOFF_TOOL_COMMAND  = laypnr -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

# The tool may head a file it writes with a line that names its version and
# source sum, and heads an SDC with the libraries that were read too. These
# lines are dropped, so that a view depends on its inputs only.
HANDOFF_TOOL_STAMPS  := '^\# generated-by: ' '^/\* generated-by: ' '^// generated-by: ' '^\# libraries: '
