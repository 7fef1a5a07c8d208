# Place and route runs on laypnr, which takes OpenROAD's Tcl. Pictures come
# from OpenROAD itself, because laypnr draws none.

PNR ?= laypnr
PNR_THREADS ?= 8
OPENROAD ?= openroad

# run_pnr SCRIPT LOG, with wall time and peak memory in LOG.usage
run_pnr = /usr/bin/time -f '%e s, %M kB' -o $(2).usage $(PNR) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -n 40 $(2); echo "$(1) failed, see $(2)"; exit 1; }

# Messages after which a stage fails: a constraint that matches nothing,
# a constraint command that does nothing, and untimed endpoints.
PNR_LOG_FAILURES := \[WARNING STA-036[3-9]\]|\[WARNING STA-0440\]|\[WARNING STA-0471\]|does nothing|unconstrained endpoints|unclocked register|no clock
check_pnr_log = if grep -E '$(PNR_LOG_FAILURES)' $(1); then \
	echo "$(1): constraint faults above"; exit 1; fi

# Overflow and the most crowded place of a global route
pnr_congestion = grep -hE '^(Total|\[INFO GRT-9011\])' $(1) | tail -n 2

# The final congestion report of a global route ends in its overflow,
# which must be 0.
check_overflow = overflow=$$(grep -E '^Total +[0-9]' $(1) | head -n 1 | awk '{print $$NF}'); \
	if [ -z "$$overflow" ]; then echo "$(1): no congestion report"; exit 1; fi; \
	if [ "$$overflow" != 0 ]; then echo "$(1): global route overflow $$overflow"; exit 1; fi
