# Whole sign-off: both levels to GDS, the sign-off command, then the project's own checks

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top signoff-checks

# Each level's verdict is kept; the own checks run whatever the verdicts were
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-slice || failed=1; \
	$(MAKE) --no-print-directory signoff-top || failed=1; \
	$(MAKE) --no-print-directory signoff-checks || failed=1; \
	test $$failed -eq 0

signoff-slice: $(SLICE_BUILD)/views.sha
	signoff run signoff/tbr_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_BUILD)/10_final.sha
	signoff run signoff/tbr_top.toml -j $(SIGNOFF_JOBS)

# Scan shift, four-state reset, layout figures and flat timing, each run even if another fails
signoff-checks:
	@failed=0; \
	for check in scan-shift-slice scan-shift-top fourstate layout-figures-slice layout-figures-top flat-timing; do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || { failed=1; echo "FAILED: $$check"; }; \
	done; \
	test $$failed -eq 0
