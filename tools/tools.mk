# synthesis
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synthesis.tcl
SYNTHESIS_RUN = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# place and route
# The router runs each stage script in a fresh session and stops with a non-zero status at its first error.
ROUTER = laypnr
ROUTER_RUN = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit

# command lines that make echoes for the simulator and for Python steps, which the step summary of make
# signoff leaves out
export COMMAND_ECHO_PATTERN = ^(poppy|python3|/)
