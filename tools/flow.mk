# Place and route runs on laypnr, which takes OpenROAD's Tcl. Pictures come
# from OpenROAD itself, because laypnr draws none.

PNR ?= laypnr
PNR_THREADS ?= 8
OPENROAD ?= openroad

# run_pnr SCRIPT LOG
run_pnr = $(PNR) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -n 40 $(2); echo "$(1) failed, see $(2)"; exit 1; }

# Messages after which a stage fails: a constraint that matches nothing,
# a constraint command that does nothing, and untimed endpoints.
PNR_LOG_FAILURES := \[WARNING STA-036[3-9]\]|\[WARNING STA-0440\]|\[WARNING STA-0471\]|does nothing|unconstrained endpoints|unclocked register|no clock
check_pnr_log = if grep -E '$(PNR_LOG_FAILURES)' $(1); then \
	echo "$(1): constraint faults above"; exit 1; fi

# Overflow and the most crowded place of a global route
pnr_congestion = grep -hE '^(Total|\[INFO GRT-9011\])' $(1) | tail -n 2
