# Misty-DC

SIGNOFF ?= signoff
CONFIG = signoff/misty_dc.toml
CONFIG_B = signoff/misty_dc_b.toml

include flow/Makefile

.PHONY: all model model-check bench bench-widths mutants coverage early ci signoff clean

all: flow-place

# reference model and bench cases
model:
	python3 model/generate_cases.py
	python3 model/test_model.py

model-check:
	python3 model/test_model.py

# testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# the decode-width cases and the format and cut-off cases at DECODE_WIDTH 2 to 4
bench-widths:
	scripts/bench_widths.sh

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff-coverage

# constraints, taps and limits on the global placement of one revision
EARLY_CONFIG = $(if $(filter b,$(REVISION)),$(CONFIG_B),$(CONFIG))

early: flow-ci
	$(SIGNOFF) run $(EARLY_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff-early-$(REVISION)

# what CI runs on every landing
ci: model-check xcheck xcheck-bad reset-domains reset-domains-bad bench-widths mutants coverage
	$(MAKE) early REVISION=base
	$(MAKE) early REVISION=b
	$(MAKE) flow-check-bad REVISION=b

clean:
	rm -rf build/*

# own checks
.PHONY: xcheck xcheck-bad reset-domains reset-domains-bad idle-power

# four-state reset simulation of the RTL
xcheck:
	scripts/reset_xcheck.sh

# the X-check must fail on a copy of the RTL whose output FIFO keeps its binary read pointer through the read reset
# (the reset assignment of read_binary left out): the pointer stays unknown, so no frame is shown after any reset
RESET_XCHECK_BAD = build/reset_xcheck_bad
xcheck-bad:
	rm -rf $(RESET_XCHECK_BAD) && mkdir -p $(RESET_XCHECK_BAD)/read_pointer_reset && cp rtl/*.v $(RESET_XCHECK_BAD)/read_pointer_reset/
	sed -i "s/^\( *\)read_binary <= 6'd0;$$/\1;/" $(RESET_XCHECK_BAD)/read_pointer_reset/mdc_async_fifo.v
	@changed=$$(diff rtl/mdc_async_fifo.v $(RESET_XCHECK_BAD)/read_pointer_reset/mdc_async_fifo.v | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "xcheck-bad: $$changed lines changed in the read_pointer_reset copy, not 1"; exit 1; fi
	@log=$(RESET_XCHECK_BAD)/read_pointer_reset.log; \
	if RTL_DIR=$(RESET_XCHECK_BAD)/read_pointer_reset BUILD=$(RESET_XCHECK_BAD)/read_pointer_reset.out \
	        scripts/reset_xcheck.sh > $$log 2>&1; then \
	    echo "xcheck-bad: the X-check passed the read_pointer_reset case"; exit 1; fi; \
	if ! grep -q 'fewer than the 1280 of one line' $$log; then \
	    echo "xcheck-bad: the X-check failed on the read_pointer_reset case without naming the missing line"; exit 1; fi; \
	echo "xcheck-bad: the X-check failed on the read_pointer_reset case and named the missing line, as it must"

# registers of the RTL that take data from registers which another reset clears without an edge of their clock
reset-domains:
	scripts/reset_domains.sh

# the reset-domain check must fail on each bad copy of the RTL that tests/cases/reset_domains_bad.tcl makes
RESET_DOMAINS_BAD = build/reset_domains_bad
reset-domains-bad:
	tclsh tests/cases/reset_domains_bad.tcl rtl $(RESET_DOMAINS_BAD)
	@for case in async_link:u_clut0.queue_read async_link:u_timing_gen.v_active event_receiver:slot_table \
	        clut_write_reset:u_clut0.u_ram.u_macro.addr0 unreadable:'yosys stopped'; do \
	    name=$${case%%:*}; expected=$${case#*:}; log=$(RESET_DOMAINS_BAD)/$$name.log; \
	    if RTL_DIR=$(RESET_DOMAINS_BAD)/$$name BUILD=$(RESET_DOMAINS_BAD)/$$name.out scripts/reset_domains.sh > $$log 2>&1; then \
	        echo "reset-domains-bad: the check passed the $$name case"; exit 1; fi; \
	    if ! grep -q "$$expected" $$log; then \
	        echo "reset-domains-bad: the check failed on the $$name case without naming $$expected"; exit 1; fi; \
	    echo "reset-domains-bad: the check failed on the $$name case and named $$expected, as it must"; \
	done

# standard-cell idle power against full load; POWER_ODB and POWER_SPEF select the database
idle-power:
	scripts/idle_power.sh

# layout checks of one revision on its saved databases
SIGNOFF_LEVEL = $(if $(filter b,$(REVISION)),misty_dc_b,misty_dc)
SIGNOFF_PARASITICS ?= $(FLOW_ROOT)/build/signoff/$(SIGNOFF_LEVEL)/parasitics
DENSITY_STAGE ?= 4_cts
.PHONY: density density-bad clock-slew clock-slew-bad

# the nets that cross the CLUT column's west edge, by kind, after the tree or at a later stage (a report)
.PHONY: door-cut
door-cut:
	$(LOGGED) 'DOOR_ODB=$(call stage_odb,$(DENSITY_STAGE)) $(OPENROAD_RUN) scripts/door_cut.tcl 2>&1 \
	    | tee $(FLOW_LOGS)/door_cut_$(DENSITY_STAGE).log'

# cell density on a 100 um grid over the band, after the tree and repair or at a later stage
density:
	$(LOGGED) 'DENSITY_ODB=$(call stage_odb,$(DENSITY_STAGE)) DENSITY_REVISION=$(REVISION) \
	    $(OPENROAD_RUN) scripts/cell_density.tcl 2>&1 | tee $(FLOW_LOGS)/density_$(DENSITY_STAGE).log'

# the density check must fail on the square that tests/cases/density_bad.tcl overfills
density-bad:
	cd $(FLOW_ROOT) && GOOD_ODB=$(call stage_odb,$(DENSITY_STAGE)) BAD_ODB=$(FLOW_BUILD)/density_bad.odb \
	    $(OPENROAD_RUN) tests/cases/density_bad.tcl
	$(LOGGED) 'if DENSITY_ODB=$(FLOW_BUILD)/density_bad.odb DENSITY_REVISION=$(REVISION) \
	    $(OPENROAD_RUN) scripts/cell_density.tcl 2>&1 | tee $(FLOW_BUILD)/density_bad.log; then \
	    echo "density-bad: the density check passed a bad database"; exit 1; fi; \
	    square=$$(cat $(FLOW_BUILD)/density_bad.odb.square); \
	    if ! grep -q "FAIL  square $$square " $(FLOW_BUILD)/density_bad.log; then \
	    echo "density-bad: the density check did not report square $$square over the cap"; exit 1; fi; \
	    echo "density-bad: the density check failed on square $$square of the bad database, as it must"'

# clock-path slew at every clock pin of the final layout, at each corner and mode, with sign-off's parasitics
clock-slew:
	$(LOGGED) 'SLEW_ODB=$(FINAL_RESULTS)/6_final.odb SLEW_SPEF_DIR=$(SIGNOFF_PARASITICS) \
	    $(OPENROAD_RUN) scripts/clock_slew.tcl 2>&1 | tee $(FLOW_LOGS)/clock_slew.log'

# the slew check must fail at the SRAM clock pins behind the drivers that tests/cases/clock_slew_bad.tcl weakens
clock-slew-bad:
	cd $(FLOW_ROOT) && GOOD_ODB=$(FINAL_RESULTS)/6_final.odb BAD_ODB=$(FLOW_BUILD)/clock_slew_bad.odb \
	    $(OPENROAD_RUN) tests/cases/clock_slew_bad.tcl
	$(LOGGED) 'if SLEW_ODB=$(FLOW_BUILD)/clock_slew_bad.odb SLEW_SPEF_DIR=$(SIGNOFF_PARASITICS) \
	    $(OPENROAD_RUN) scripts/clock_slew.tcl 2>&1 | tee $(FLOW_BUILD)/clock_slew_bad.log; then \
	    echo "clock-slew-bad: the slew check passed a bad database"; exit 1; fi; \
	    if ! grep -Eq "SRAM clock pins: [0-9]+, [1-9][0-9]* over" $(FLOW_BUILD)/clock_slew_bad.log; then \
	    echo "clock-slew-bad: the slew check did not report the weakened SRAM clock pins over the limit"; exit 1; fi; \
	    echo "clock-slew-bad: the slew check failed at the weakened SRAM clock pins, as it must"'

# hand-off views of one revision, from its final database as it stands
# The Liberty models and the SPEF copies take sign-off's extracted parasitics, so sign-off runs on the revision first.
HANDOFF_DIR = build/handoff/$(REVISION)
HANDOFF_ODB ?= $(FINAL_RESULTS)/6_final.odb
HANDOFF_SPEF_DIR ?= $(SIGNOFF_PARASITICS)
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff_run = $(LOGGED) 'HANDOFF_STEP=$(1) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR) \
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD_RUN) flow/scripts/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/handoff_$(1).log'

.PHONY: handoff pin-order pin-check pin-check-bad pin-table
handoff:
	$(if $(filter $(FINAL_RESULTS)/6_final.odb,$(HANDOFF_ODB)),$(info handoff: the $(if $(filter 1,$(ECO)),ECO,final) stage is \
	    $(or $(call stage_reason,$(if $(filter 1,$(ECO)),eco,final),$(call stage_key,$(if $(filter 1,$(ECO)),eco,final))),current with this checkout)))
	@test -f $(HANDOFF_ODB) || { echo "handoff: missing $(HANDOFF_ODB) (make $(FLOW_LAST) REVISION=$(REVISION))"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(call handoff_run,views)
	$(call handoff_run,func)
	$(call handoff_run,shift)
	$(call handoff_run,slow)
	$(call handoff_run,fast)
	cp $(dir $(HANDOFF_ODB))6_final.gds $(HANDOFF_DIR)/misty_dc.gds
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF_DIR)/$$corner.spef $(HANDOFF_DIR)/misty_dc_$$corner.spef || exit 1; done
	$(MAKE) pin-order REVISION=$(REVISION) HANDOFF_ODB=$(HANDOFF_ODB)
# The power script fails above 15%, which is the own check's verdict, not the hand-off's. Only missing figures stop it.
	-$(LOGGED) 'POWER_ODB=$(HANDOFF_ODB) POWER_SPEF=$(HANDOFF_SPEF_DIR)/tt_025C_1v80.spef \
	    POWER_BUILD=$(FLOW_ROOT)/$(HANDOFF_DIR)/power scripts/idle_power.sh 2>&1 | tee $(HANDOFF_DIR)/idle_power.log'
	grep '^FIGURE \(idle\|full\)_power' $(HANDOFF_DIR)/idle_power.log > $(HANDOFF_DIR)/misty_dc_power.txt
	grep -q '^FIGURE idle_power_pct' $(HANDOFF_DIR)/misty_dc_power.txt
	@echo "handoff: views of revision $(REVISION) in $(HANDOFF_DIR)"

# pin order of one revision from its final database
pin-order:
	mkdir -p $(HANDOFF_DIR)
	$(LOGGED) 'PINS_ODB=$(HANDOFF_ODB) PINS_CSV=$(HANDOFF_DIR)/misty_dc_pins.csv $(OPENROAD_RUN) scripts/pin_order.tcl \
	    2>&1 | tee $(HANDOFF_DIR)/pin_order.log'

# north and west pins in place, east pins in order and the north edge's east end clear, between the revisions
PINS_BASE = build/handoff/base/misty_dc_pins.csv
PINS_B = build/handoff/b/misty_dc_pins.csv
pin-check:
	tclsh scripts/pin_check.tcl $(PINS_BASE) $(PINS_B)

# the pin check must fail on each bad case that tests/cases/pins_bad.tcl makes from the good tables
pin-check-bad:
	tclsh tests/cases/pins_bad.tcl $(PINS_BASE) $(PINS_B) build/pins_bad
	for case in moved crowded swapped; do \
	    if tclsh scripts/pin_check.tcl build/pins_bad/$$case/base.csv build/pins_bad/$$case/b.csv; then \
	        echo "pin-check-bad: the pin check passed the $$case case"; exit 1; \
	    else echo "pin-check-bad: the pin check failed on the $$case case, as it must"; fi; \
	done

# the integration notes' pin table from one revision's pin order
pin-table:
	tclsh scripts/pin_table.tcl $(HANDOFF_DIR)/misty_dc_pins.csv

# the whole sign-off of both revisions, with the project's own checks
# The two revisions run side by side (eight threads for the base, six for revision B), once the base's synthesis,
# which revision B copies, is up to date; each revision's own steps run one at a time, and the own checks, which
# read both, run last. From a clean checkout this took 2 h 44 min (run 039), against about 4 h 10 min in sequence.
.PHONY: signoff signoff-base signoff-b own-checks
signoff:
	$(MAKE) -j1 flow-synth REVISION=base
	$(MAKE) -j2 signoff-base signoff-b
	$(MAKE) -j1 own-checks

signoff-base:
	$(MAKE) -j1 $(FLOW_LAST) REVISION=base
	$(SIGNOFF) run $(CONFIG) -D variant=$(notdir $(call final_results_of,base)) --record --out build/signoff/misty_dc
	$(MAKE) -j1 handoff REVISION=base

signoff-b:
	$(MAKE) -j1 $(FLOW_LAST) REVISION=b
	$(SIGNOFF) run $(CONFIG_B) -D variant=$(notdir $(call final_results_of,b)) --record --out build/signoff/misty_dc_b
	$(MAKE) -j1 handoff REVISION=b

# The clock and power scripts read the parasitics that the whole sign-off run extracted.
# Every own check runs, and the target fails at the end if any of them failed.
OWN_CHECKS = "flow-check REVISION=base" "flow-check REVISION=b" \
	"density REVISION=base DENSITY_STAGE=4_cts" "density REVISION=base DENSITY_STAGE=6_final" \
	"density REVISION=b DENSITY_STAGE=4_cts" "density REVISION=b DENSITY_STAGE=6_final" \
	"flow-clock REVISION=base CLOCK_SPEF_DIR=$(FLOW_ROOT)/build/signoff/misty_dc/parasitics" \
	"flow-clock REVISION=b CLOCK_SPEF_DIR=$(FLOW_ROOT)/build/signoff/misty_dc_b/parasitics" \
	"clock-slew REVISION=base" "clock-slew REVISION=b" "pin-check"
own-checks: xcheck reset-domains
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed; $$check"; done; \
	scripts/scan_flush.sh $(call final_results_of,base)/6_final.v || failed="$$failed; scan flush base"; \
	scripts/scan_flush.sh $(call final_results_of,b)/6_final.v || failed="$$failed; scan flush b"; \
	POWER_ODB=$(call final_results_of,base)/6_final.odb \
	    POWER_SPEF=build/signoff/misty_dc/parasitics/tt_025C_1v80.spef scripts/idle_power.sh || failed="$$failed; idle power base"; \
	POWER_ODB=$(call final_results_of,b)/6_final.odb \
	    POWER_SPEF=build/signoff/misty_dc_b/parasitics/tt_025C_1v80.spef scripts/idle_power.sh || failed="$$failed; idle power b"; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; echo "own-checks: pass"

# the README's layout picture of one stage (ImageMagick scales it)
PICTURE_STAGE ?= 6_final
PICTURE_ROUTES ?= 1
.PHONY: picture
picture:
	PICTURE_ODB=$(call stage_odb,$(PICTURE_STAGE)) PICTURE_PNG=$(FLOW_ROOT)/build/layout_full.png PICTURE_RESOLUTION=1.5 \
	    PICTURE_ROUTES=$(PICTURE_ROUTES) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
	convert build/layout_full.png -resize 640x doc/images/layout_$(REVISION).png
