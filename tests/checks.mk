# ============================================================================
# checks.mk
# Scan, reset, MBIST and virus power checks on a netlist
# ============================================================================

include tools/sim.mk

.PHONY: checks checks-fail scan-shift scan-shift-fails reset-x reset-x-fails \
        mbist-netlist mbist-netlist-fails virus-activity virus-activity-fails \
        virus-power virus-power-fails virus-power-runs coef-unit coef-unit-fails

NETLIST ?= build/flow/place/crowley.v
CHAINS  ?= $(dir $(NETLIST))scan_chains.txt
CHECKS  := build/checks
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS  := $(CHECKS)/models/models.f

# Results of each netlist go under the name of its stage folder
RUN     := $(CHECKS)/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

checks: scan-shift reset-x mbist-netlist virus-activity virus-power

checks-fail: scan-shift-fails reset-x-fails mbist-netlist-fails virus-activity-fails \
             virus-power-fails

# A demonstration passes when its check fails on the bad input (exit 1),
# and not when the check cannot run (exit 2).
expect_failure = $(1); test $$? -eq 1

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

# The kit's flops switch with no delay after their clock, so the order of
# events alone would keep a flop behind a clock buffer or a test clock mux
# from taking the old value of the flop ahead of it. A copy of the cell
# models gives every flop and latch output 0.1 ns to remove that hazard.
# The bond pad has no model, and the SRAM model is taken in its functional
# form.
$(MODELS): $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' $< > $(dir $@)sg13g2_stdcell.v
	printf '`timescale 1ns/10ps\n`define FUNCTIONAL\nmodule bondpad_70x70 (inout pad);\nendmodule\n' > $(dir $@)kit_extra.v
	printf '%s\n' $(abspath $(dir $@))/kit_extra.v \
	    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	    $(abspath $(dir $@))/sg13g2_stdcell.v \
	    $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v > $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift: $(MODELS)
	python3 tests/scan/run_scan.py $(NETLIST) --chains $(CHAINS) --models $(MODELS) \
	    --work $(RUN)/scan

# A copy with one scan data pin tied low must fail.
scan-shift-fails: $(MODELS)
	$(call expect_failure,python3 tests/scan/run_scan.py $(NETLIST) --chains $(CHAINS) \
	    --models $(MODELS) --work $(RUN)/scan_broken --break-chain)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

reset-x: $(MODELS)
	python3 tests/reset_x/run_reset_x.py --rtl rtl/files.f --models $(MODELS) \
	    --work $(CHECKS)/rtl/reset_x
	python3 tests/reset_x/run_reset_x.py --netlist $(NETLIST) --models $(MODELS) \
	    --work $(RUN)/reset_x

# Copies of the RTL and of the netlist with the BIST_FAIL register left
# without its reset must both fail.
reset-x-fails: $(MODELS)
	$(call expect_failure,python3 tests/reset_x/run_reset_x.py --rtl rtl/files.f \
	    --models $(MODELS) --work $(CHECKS)/rtl/reset_x_unreset --remove-reset)
	$(call expect_failure,python3 tests/reset_x/run_reset_x.py --netlist $(NETLIST) \
	    --models $(MODELS) --work $(RUN)/reset_x_unreset --remove-reset)

# ----------------------------------------------------------------------------
# MBIST on the netlist
# ----------------------------------------------------------------------------

mbist-netlist: $(MODELS)
	python3 tests/mbist_gate/run_mbist.py $(NETLIST) --models $(MODELS) --work $(RUN)/mbist

# A stuck bit in one history bank must raise sts_bist_fail.
mbist-netlist-fails: $(MODELS)
	$(call expect_failure,python3 tests/mbist_gate/run_mbist.py $(NETLIST) --models $(MODELS) \
	    --work $(RUN)/mbist_fault --fault-bank 'g_history[3]')

# ----------------------------------------------------------------------------
# Bank activity under the virus
# ----------------------------------------------------------------------------

virus-activity: $(MODELS)
	python3 tests/mbist_gate/run_virus_activity.py $(NETLIST) --models $(MODELS) \
	    --work $(RUN)/virus_activity

# A copy with the BIST enable of one history bank tied low must fail, and so
# must the netlist left in functional mode with mbist_en low.
virus-activity-fails: $(MODELS)
	$(call expect_failure,python3 tests/mbist_gate/run_virus_activity.py $(NETLIST) \
	    --models $(MODELS) --work $(RUN)/virus_activity_tied --tie-bank 'g_history[3]')
	$(call expect_failure,python3 tests/mbist_gate/run_virus_activity.py $(NETLIST) \
	    --models $(MODELS) --work $(RUN)/virus_activity_functional --hold-mbist-low)

# ----------------------------------------------------------------------------
# Coefficient generator unit
# ----------------------------------------------------------------------------

COEF_UNIT := build/coefunit

coef-unit: $(MODELS)
	bash tests/coef_unit/run_coef_unit.sh tests/cases/coef_sweep.txt $(MODELS) $(COEF_UNIT)/sweep

# A copy of the sweep with the last digit of one coefficient changed (tap 100
# of the first R = 2 frame) must fail.
$(COEF_UNIT)/coef_sweep_changed.txt: tests/cases/coef_sweep.txt
	@mkdir -p $(dir $@)
	awk '/^ratio/ { ratio++ } \
	     ratio == 2 && !/^ratio/ && !changed { \
	         digit = substr($$3, 505, 1); \
	         $$3 = substr($$3, 1, 504) (digit == "0" ? "1" : "0") substr($$3, 506); \
	         changed = 1 } \
	     { print }' $< > $@

coef-unit-fails: $(MODELS) $(COEF_UNIT)/coef_sweep_changed.txt
	$(call expect_failure,bash tests/coef_unit/run_coef_unit.sh \
	    $(COEF_UNIT)/coef_sweep_changed.txt $(MODELS) $(COEF_UNIT)/changed)

# ----------------------------------------------------------------------------
# Virus power
# ----------------------------------------------------------------------------

# The virus report is the full sign-off run's, whose locked workload is the
# virus. The workload and MBIST reports come from a copy of the configuration
# that differs only in its workload run and its name, so that each lands in
# a folder of its own under build/signoff.
POWER_CONFIG := $(CHECKS)/power/crowley.toml
POWER_DEF    ?= build/flow/final/crowley.def

$(POWER_CONFIG): signoff/crowley.toml signoff/crowley.limits.toml
	@mkdir -p $(dir $@)
	sed 's/^workload *=.*/workload = "+test=$$run"/' signoff/crowley.limits.toml \
	    > $(dir $@)crowley.limits.toml
	sed 's|^include *=.*|include  = "$(dir $@)crowley.limits.toml"\nname     = "crowley-$$run"|' \
	    signoff/crowley.toml > $@
	printf '\n[vars]\nrun = "workload"\n' >> $@
	signoff validate $@

virus-power-runs: $(POWER_CONFIG)
	signoff run $(POWER_CONFIG) --only power -D run=workload
	signoff run $(POWER_CONFIG) --only power -D run=mbist

virus-power:
	python3 scripts/virus_power.py --virus build/signoff/crowley/report.json \
	    --workload build/signoff/crowley-workload/report.json \
	    --mbist build/signoff/crowley-mbist/report.json --def $(POWER_DEF)

# Made-up reports in which the virus draws less than the workload must fail.
power_report = printf '{"figures": {"power_mw": %s}, "checks": {"power": {"items": [{"name": "total", "text": "%s mW on the run test=%s, mode func"}]}}}\n' \
    $(1) $(1) $(2) > $(3)

virus-power-fails:
	@mkdir -p $(CHECKS)/virus_low/virus $(CHECKS)/virus_low/workload
	$(call power_report,61.5,virus,$(CHECKS)/virus_low/virus/report.json)
	$(call power_report,74.2,workload,$(CHECKS)/virus_low/workload/report.json)
	$(call expect_failure,python3 scripts/virus_power.py \
	    --virus $(CHECKS)/virus_low/virus/report.json \
	    --workload $(CHECKS)/virus_low/workload/report.json)
