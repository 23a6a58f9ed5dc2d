# ============================================================================
# eco.mk : the ECO stage of the gyantse_grd top, included by top.mk
# ============================================================================
# Only the ECO stage's hash reads this file and the settings below, so a
# change here reruns the ECO and the final stage, not the stages before.

# Hold slack (ps) that the routed-top ECO leaves; sign-off times the top
# itself, so no flat-timing allowance is added. The ECO also takes setup
# misses one threshold faster where hold keeps that margin: the flow's own
# repair judges both corners in one session, which read the vis_ pin
# registers' paths about 50 ps better than sign-off's one corner at a time.
GRD_TOP_ECO_MARGIN   ?= 2
# Swap rounds a direction: a timing session of the top takes about five
# minutes, four of them a round.
GRD_TOP_ECO_ROUNDS   ?= 3
# Hold misses that swaps leave get delay cells and an incremental route;
# --no-insert leaves them to sign-off (swaps only).
GRD_TOP_ECO_INSERT   ?=
# Setup swaps at the top (flow/lib/hold_eco.py): a neighbour of a swapped
# cell may lose setup down to zero or the worst slack beside the cell; a late
# path's launch register may take a faster flavour; a refused swap comes up
# again in the next round; and a vis_ window's delay cell, which has no
# faster flavour in the top's libraries, may take the next smaller one before
# the incremental route. The partitions, whose runs stand, keep the defaults.
GRD_TOP_ECO_SETUP    ?= --setup --setup-bound local --launch-swaps --setup-retry --resize-delay
# Threads of the ECO's timing sessions and of its detailed route
GRD_TOP_ECO_JOBS     ?= 4
# Signal pins over this slew (ps, SS, func) on the routed top get a stronger
# driver (slew_eco.tcl): sign-off's limit is 320 ps, and the 20 ps between
# them are left for the driver's move and its nets' new route.
GRD_TOP_SLEW_ECO_LIMIT ?= 300

GRD_TOP_ECO_KEY      = margin=$(GRD_TOP_ECO_MARGIN) rounds=$(GRD_TOP_ECO_ROUNDS) \
                       insert=$(GRD_TOP_ECO_INSERT) setup=$(GRD_TOP_ECO_SETUP) jobs=$(GRD_TOP_ECO_JOBS) \
                       slew=$(GRD_TOP_SLEW_ECO_LIMIT)
GRD_TOP_ECO_INPUTS   = $(GRD_TOP_STAGES)/route.hash $(GRD_TOP_FLOW)/eco.mk $(GRD_TOP_SIGNOFF) \
                       $(GRD_TOP_FLOW)/clock_eco.tcl $(GRD_TOP_FLOW)/eco_reroute.tcl $(GRD_TOP_FLOW)/slew_eco.tcl \
                       $(addprefix $(GRD_TOP_ROOT)/flow/lib/,hold_eco.py hold_eco.tcl) \
                       $(wildcard $(GRD_TOP_ROOT)/constraints/gyantse_grd_*.sdc)

$(GRD_TOP_STAGES)/eco.hash: grd-top-force | $(GRD_TOP_STAGES)/route.done
	$(call grd_top_hash,eco,$(GRD_TOP_ECO_INPUTS),$(GRD_TOP_ECO_KEY))

# Two scripted steps:
# - hold_eco.py: threshold swaps for hold and setup, timed one mode and
#   corner at a time as sign-off times them; then delay cells before the
#   hold endpoints that the swaps leave, placed beside their load pins and
#   routed incrementally (hold_eco.tcl takes the clock tree's non-default
#   rules off for that route: kept on, the router's re-entry on the routed
#   top read some 740 M1/M2 spacing violations on the tree's nets, run 18);
#   then setup swaps again. Delay cells made smaller for setup before it are
#   legalised and routed again with them. 5_3_fillcell.odb in,
#   5_4_hold_eco.odb out.
#   Misses that it cannot reach end its run with 'ECO FAIL hold' or
#   'ECO FAIL setup', which is recorded and left to sign-off; any other
#   failure stops the stage.
# - clock_eco.tcl: faster buffers on a clock gate's own clock path where hold
#   misses at FF end on its registers (proposed at FF, checked at SS), on the
#   same extraction; 5_route.odb out.
# - slew_eco.tcl: signal pins over GRD_TOP_SLEW_ECO_LIMIT at SS get a
#   stronger driver, on the same extraction. When it changes any, hold_eco.tcl
#   (step insert, no delay cell) legalises the drivers and routes their nets
#   again, hold_eco.py times that database in every mode and corner (and
#   swaps, should it miss; report 5_5_slew_eco.rpt) into 5_route.odb, and
#   slew_eco.tcl counts the pins over the limit on its extraction.
GRD_TOP_ECO_WORK     = $(GRD_TOP_WORK)/eco/$(GRD_TOP_VARIANT)
GRD_TOP_FUNC_SDC     = $(GRD_TOP_ROOT)/constraints/gyantse_grd_func.sdc $(GRD_TOP_ROOT)/constraints/gyantse_grd_func_scan.sdc
# The clock ECO times the extraction of the last database with new wires:
# the input's, or the one after the delay cells (swaps move no wire).
GRD_TOP_CLOCK_ECO    = env CLOCK_ECO_ODB=$(GRD_TOP_RESULTS)/5_4_hold_eco.odb CLOCK_ECO_SPEF=$$spef \
                       CLOCK_ECO_SDC="$(GRD_TOP_FUNC_SDC)" CLOCK_ECO_SWAPS=$(GRD_TOP_ECO_WORK)/clock_swaps.txt \
                       CLOCK_ECO_OUTPUT=$(GRD_TOP_RESULTS)/5_route.odb

# The hold ECO's arguments but for the input, the work folder and the log
GRD_TOP_HOLD_ECO     = python3 $(GRD_TOP_ROOT)/flow/lib/hold_eco.py \
	  --config $(GRD_TOP_SIGNOFF) --root $(GRD_TOP_ROOT) \
	  --platform $(FLOW_HOME)/platforms/asap7 \
	  --output $(GRD_TOP_RESULTS)/5_4_hold_eco.odb \
	  --libs-slow "$(call GRD_TOP_VALUE,SLOW_LIB_FILES)" --libs-fast "$(call GRD_TOP_VALUE,FAST_LIB_FILES)" \
	  --signal-layers $(call GRD_TOP_VALUE,MIN_ROUTING_LAYER)-$(call GRD_TOP_VALUE,MAX_ROUTING_LAYER) \
	  --clock-layers $(call GRD_TOP_VALUE,MIN_CLK_ROUTING_LAYER)-$(call GRD_TOP_VALUE,MAX_ROUTING_LAYER) \
	  --margin $(GRD_TOP_ECO_MARGIN) $(GRD_TOP_ECO_SETUP) $(GRD_TOP_ECO_INSERT) --rounds $(GRD_TOP_ECO_ROUNDS) \
	  --jobs $(GRD_TOP_ECO_JOBS) --report $(GRD_TOP_REPORTS)/5_4_hold_eco.rpt
# When the delay cells' incremental route ends with violations (run 24's
# narrowed top: 7, after 64 iterations), eco_reroute.tcl takes the wires off
# the nets that the markers name and the nets of the cells beside them and
# routes again; the hold ECO then runs once more on that database, in
# retry/, whose extraction the clock ECO below then reads.
GRD_TOP_ECO_REROUTE  = env ECO_ODB=$(GRD_TOP_ECO_WORK)/inserted.odb ECO_DRC=$(GRD_TOP_ECO_WORK)/insert_drc.rpt \
	  ECO_OUTPUT=$(GRD_TOP_ECO_WORK)/rerouted.odb ECO_REPORT=$(GRD_TOP_ECO_WORK)/reroute_drc.rpt \
	  ECO_SIGNAL_LAYERS=$(call GRD_TOP_VALUE,MIN_ROUTING_LAYER)-$(call GRD_TOP_VALUE,MAX_ROUTING_LAYER) \
	  ECO_CLOCK_LAYERS=$(call GRD_TOP_VALUE,MIN_CLK_ROUTING_LAYER)-$(call GRD_TOP_VALUE,MAX_ROUTING_LAYER) \
	  ECO_THREADS=$(GRD_TOP_ECO_JOBS) \
	  openroad -exit -no_init -no_splash $(GRD_TOP_FLOW)/eco_reroute.tcl
# A run that ends with hold or setup misses runs once more on its own output,
# in second/: in run 25's base top the first run left the vis_ window at
# -7.02 ps setup (SS) and -10.27 ps hold (FF); a second run on its database,
# outside the flow, kept 9 swaps and added one delay cell and ended at
# -0.32 ps setup and +1.76 ps hold.
GRD_TOP_ECO_SECOND   = mkdir -p $(GRD_TOP_ECO_WORK)/second; \
	  cp $(GRD_TOP_RESULTS)/5_4_hold_eco.odb $(GRD_TOP_ECO_WORK)/second/first.odb; \
	  $(GRD_TOP_HOLD_ECO) --input $(GRD_TOP_ECO_WORK)/second/first.odb --work $(GRD_TOP_ECO_WORK)/second \
	    > $(GRD_TOP_ECO_WORK)/second/hold_eco.log 2>&1
# The slew ECO's sessions: the slow corner's libraries and the func SDC
GRD_TOP_SLEW_ECO     = env SLEW_ECO_LIBS=$(GRD_TOP_ECO_WORK)/libraries_slow.txt SLEW_ECO_SDC="$(GRD_TOP_FUNC_SDC)" \
	  SLEW_ECO_LIMIT=$(GRD_TOP_SLEW_ECO_LIMIT)
# The folder whose extraction matches 5_4_hold_eco.odb
GRD_TOP_ECO_SPEF     = dir=$(GRD_TOP_ECO_WORK); test -d $$dir/retry && dir=$$dir/retry; \
	  test -d $(GRD_TOP_ECO_WORK)/second && dir=$(GRD_TOP_ECO_WORK)/second; \
	  spef=$$dir/inserted.spef; test -f $$spef || spef=$$dir/input.spef

$(GRD_TOP_STAGES)/eco.done: $(GRD_TOP_STAGES)/route.done $(GRD_TOP_STAGES)/eco.hash
	rm -rf $(GRD_TOP_ECO_WORK)
	mkdir -p $(GRD_TOP_ECO_WORK)
	$(GRD_TOP_HOLD_ECO) --input $(GRD_TOP_RESULTS)/5_3_fillcell.odb --work $(GRD_TOP_ECO_WORK) \
	  > $(GRD_TOP_ECO_WORK)/hold_eco.log 2>&1; \
	status=$$?; log=$(GRD_TOP_ECO_WORK)/hold_eco.log; tail -n 1 $$log; \
	if [ $$status -ne 0 ] && tail -n 1 $$log | grep -Eq '^ECO FAIL detailed route after the delay cells left [0-9]+ violations'; then \
	  $(GRD_TOP_ECO_REROUTE) > $(GRD_TOP_ECO_WORK)/reroute.log 2>&1 || \
	    { tail -n 1 $(GRD_TOP_ECO_WORK)/reroute.log; echo "gyantse_grd: ECO reroute failed, log $(GRD_TOP_ECO_WORK)/reroute.log" >&2; exit 1; }; \
	  grep '^ECO REROUTE' $(GRD_TOP_ECO_WORK)/reroute.log; \
	  mkdir -p $(GRD_TOP_ECO_WORK)/retry; \
	  $(GRD_TOP_HOLD_ECO) --input $(GRD_TOP_ECO_WORK)/rerouted.odb --work $(GRD_TOP_ECO_WORK)/retry \
	    > $(GRD_TOP_ECO_WORK)/retry/hold_eco.log 2>&1; \
	  status=$$?; log=$(GRD_TOP_ECO_WORK)/retry/hold_eco.log; tail -n 1 $$log; \
	fi; \
	if [ $$status -ne 0 ] && tail -n 1 $$log | grep -Eq '^ECO FAIL (hold|setup) -?[0-9.]+ ps in '; then \
	  $(GRD_TOP_ECO_SECOND); \
	  status=$$?; log=$(GRD_TOP_ECO_WORK)/second/hold_eco.log; tail -n 1 $$log; \
	fi; \
	if [ $$status -ne 0 ] && ! tail -n 1 $$log | grep -Eq '^ECO FAIL (hold|setup) -?[0-9.]+ ps in '; then \
	  echo "gyantse_grd: hold ECO failed, log $$log" >&2; exit 1; \
	fi
	$(GRD_TOP_ECO_SPEF); \
	$(GRD_TOP_CLOCK_ECO) CLOCK_ECO_STEP=propose CLOCK_ECO_CORNER=FF CLOCK_ECO_ROLE=fast \
	  CLOCK_ECO_LIBS=$(GRD_TOP_ECO_WORK)/libraries_fast.txt \
	  openroad -exit -no_init -no_splash -threads 1 $(GRD_TOP_FLOW)/clock_eco.tcl > $(GRD_TOP_ECO_WORK)/clock_eco_propose.log 2>&1
	grep '^CLOCK ECO' $(GRD_TOP_ECO_WORK)/clock_eco_propose.log
	$(GRD_TOP_ECO_SPEF); \
	$(GRD_TOP_CLOCK_ECO) CLOCK_ECO_STEP=check CLOCK_ECO_CORNER=SS CLOCK_ECO_ROLE=slow \
	  CLOCK_ECO_LIBS=$(GRD_TOP_ECO_WORK)/libraries_slow.txt \
	  openroad -exit -no_init -no_splash -threads 1 $(GRD_TOP_FLOW)/clock_eco.tcl > $(GRD_TOP_ECO_WORK)/clock_eco_check.log 2>&1
	grep '^CLOCK ECO' $(GRD_TOP_ECO_WORK)/clock_eco_check.log
	mkdir -p $(GRD_TOP_ECO_WORK)/slew
	$(GRD_TOP_ECO_SPEF); \
	$(GRD_TOP_SLEW_ECO) SLEW_ECO_STEP=propose SLEW_ECO_ODB=$(GRD_TOP_RESULTS)/5_route.odb SLEW_ECO_SPEF=$$spef \
	  SLEW_ECO_OUTPUT=$(GRD_TOP_ECO_WORK)/slew/resized.odb SLEW_ECO_RESIZED=$(GRD_TOP_ECO_WORK)/slew/resized.txt \
	  openroad -exit -no_init -no_splash -threads 4 $(GRD_TOP_FLOW)/slew_eco.tcl > $(GRD_TOP_ECO_WORK)/slew/propose.log 2>&1 || \
	  { tail -n 1 $(GRD_TOP_ECO_WORK)/slew/propose.log; echo "gyantse_grd: slew ECO failed" >&2; exit 1; }
	grep '^SLEW ECO' $(GRD_TOP_ECO_WORK)/slew/propose.log
	grep -q '^SLEW ECO PASS proposed' $(GRD_TOP_ECO_WORK)/slew/propose.log
	if [ -s $(GRD_TOP_ECO_WORK)/slew/resized.txt ]; then \
	  work=$(GRD_TOP_ECO_WORK)/slew; : > $$work/pins.txt; \
	  env ECO_STEP=insert ECO_LOG=$$work/route.log ECO_ODB=$$work/resized.odb \
	    ECO_LIBS=$(GRD_TOP_ECO_WORK)/libraries_slow.txt ECO_PINS=$$work/pins.txt ECO_RESIZED=$$work/resized.txt \
	    ECO_OUTPUT=$$work/rerouted.odb ECO_DELAY_CELL=BUFx2_ASAP7_75t_R \
	    ECO_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl ECO_ROUTE_REPORT=$$work/route_drc.rpt \
	    ECO_SIGNAL_LAYERS=$(call GRD_TOP_VALUE,MIN_ROUTING_LAYER)-$(call GRD_TOP_VALUE,MAX_ROUTING_LAYER) \
	    ECO_CLOCK_LAYERS=$(call GRD_TOP_VALUE,MIN_CLK_ROUTING_LAYER)-$(call GRD_TOP_VALUE,MAX_ROUTING_LAYER) \
	    ECO_THREADS=$(GRD_TOP_ECO_JOBS) \
	    openroad -exit -no_init -no_splash -threads 1 $(GRD_TOP_ROOT)/flow/lib/hold_eco.tcl > $$work/route.log 2>&1 || \
	    { tail -n 1 $$work/route.log; echo "gyantse_grd: slew ECO route failed, log $$work/route.log" >&2; exit 1; }; \
	  grep '^ECO INSERT' $$work/route.log; \
	  left=$$(grep -o 'Number of violations = [0-9]*' $$work/route.log | tail -n 1 | grep -o '[0-9]*$$'); \
	  [ "$$left" = 0 ] || { echo "gyantse_grd: slew ECO route left '$$left' violations, log $$work/route.log" >&2; exit 1; }; \
	  mkdir -p $$work/check; \
	  $(GRD_TOP_HOLD_ECO) --input $$work/rerouted.odb --work $$work/check --output $(GRD_TOP_RESULTS)/5_route.odb \
	    --report $(GRD_TOP_REPORTS)/5_5_slew_eco.rpt > $$work/check/hold_eco.log 2>&1; \
	  status=$$?; tail -n 1 $$work/check/hold_eco.log; \
	  if [ $$status -ne 0 ] && ! tail -n 1 $$work/check/hold_eco.log | grep -Eq '^ECO FAIL (hold|setup) -?[0-9.]+ ps in '; then \
	    echo "gyantse_grd: timing after the slew ECO failed, log $$work/check/hold_eco.log" >&2; exit 1; \
	  fi; \
	  spef=$$work/check/inserted.spef; test -f $$spef || spef=$$work/check/input.spef; \
	  $(GRD_TOP_SLEW_ECO) SLEW_ECO_STEP=check SLEW_ECO_ODB=$(GRD_TOP_RESULTS)/5_route.odb SLEW_ECO_SPEF=$$spef \
	    openroad -exit -no_init -no_splash -threads 4 $(GRD_TOP_FLOW)/slew_eco.tcl > $$work/check.log 2>&1 || \
	    { tail -n 1 $$work/check.log; echo "gyantse_grd: slew check failed" >&2; exit 1; }; \
	  grep -E '^SLEW ECO (PASS|FAIL)' $$work/check.log || { echo "gyantse_grd: slew check gave no verdict" >&2; exit 1; }; \
	fi
	touch $@
