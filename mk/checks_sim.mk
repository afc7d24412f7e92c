# Four-state reset and scan shift simulations

FOURSTATE_TOPS := tbr_slice tbr_top
# --top tbr_slice --drop-reset rtl/slice/tbr_readout.sv:rd_last removes a reset in a copy instead
FOURSTATE_BAD ?= --top tbr_slice --plusarg skip_core_reset

SCAN_SHIFT_SLICE_NETLIST ?= build/tbr_slice/10_final.v
SCAN_SHIFT_TOP_NETLIST ?= build/tbr_top/10_final.v
# --block-model tbr_slice simulates the slices as shift registers of their traced lengths, about 5x faster
SCAN_SHIFT_TOP_OPTIONS ?=
SCAN_SHIFT_CASES := build/checks/scan_shift/cases

# The bad-input twins break a copy of the stitched netlist, or of the synthesized one until that exists
scan_shift_base = $(if $(wildcard $(1)),$(1),$(2))
SCAN_SHIFT_SLICE_BASE = $(call scan_shift_base,$(SCAN_SHIFT_SLICE_NETLIST),build/tbr_slice/1_2_yosys.v)
SCAN_SHIFT_TOP_BASE = $(call scan_shift_base,$(SCAN_SHIFT_TOP_NETLIST),build/tbr_top/1_2_yosys.v)

.PHONY: fourstate fourstate-bad scan-shift-slice scan-shift-slice-bad scan-shift-top scan-shift-top-bad \
	scan-shift-cases

# run both levels, then fail if either failed
fourstate:
	@failed=0; \
	for top in $(FOURSTATE_TOPS); do \
		python3 scripts/fourstate/run.py --top $$top || failed=1; \
	done; \
	test $$failed -eq 0

# the bad input must end in FOURSTATE FAIL
fourstate-bad:
	python3 scripts/fourstate/run.py $(FOURSTATE_BAD) --out build/checks/fourstate/bad

scan-shift-slice:
	python3 scripts/scan_shift/run.py --netlist $(SCAN_SHIFT_SLICE_NETLIST) --top tbr_slice \
		--out build/checks/scan_shift/slice

scan-shift-top:
	python3 scripts/scan_shift/run.py --netlist $(SCAN_SHIFT_TOP_NETLIST) \
		--netlist $(SCAN_SHIFT_SLICE_NETLIST) --top tbr_top --out build/checks/scan_shift/top $(SCAN_SHIFT_TOP_OPTIONS)

# stitch the synthesized netlists, for runs before the flow stitches them
scan-shift-cases:
	@mkdir -p $(SCAN_SHIFT_CASES)
	python3 tests/cases/checks/stitch_netlist.py build/tbr_slice/1_2_yosys.v \
		$(SCAN_SHIFT_CASES)/tbr_slice_stitched.v --top tbr_slice
	python3 tests/cases/checks/stitch_netlist.py build/tbr_top/1_2_yosys.v \
		$(SCAN_SHIFT_CASES)/tbr_top_stitched.v --top tbr_top

# one SI moved to another flop; these runs must end in SCAN SHIFT FAIL
scan-shift-slice-bad:
	@mkdir -p $(SCAN_SHIFT_CASES)
	python3 tests/cases/checks/stitch_netlist.py $(SCAN_SHIFT_SLICE_BASE) \
		$(SCAN_SHIFT_CASES)/tbr_slice_moved_si.v --top tbr_slice --move-si
	python3 scripts/scan_shift/run.py --netlist $(SCAN_SHIFT_CASES)/tbr_slice_moved_si.v --top tbr_slice \
		--out build/checks/scan_shift/slice_bad

scan-shift-top-bad:
	@mkdir -p $(SCAN_SHIFT_CASES)
	python3 tests/cases/checks/stitch_netlist.py $(SCAN_SHIFT_TOP_BASE) \
		$(SCAN_SHIFT_CASES)/tbr_top_moved_si.v --top tbr_top --move-si
	python3 tests/cases/checks/stitch_netlist.py $(SCAN_SHIFT_SLICE_BASE) \
		$(SCAN_SHIFT_CASES)/tbr_slice_for_top.v --top tbr_slice
	python3 scripts/scan_shift/run.py --netlist $(SCAN_SHIFT_CASES)/tbr_top_moved_si.v \
		--netlist $(SCAN_SHIFT_CASES)/tbr_slice_for_top.v --top tbr_top --out build/checks/scan_shift/top_bad
