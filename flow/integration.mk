# the strip's current releases as the chip will see them: the hand-off views, the neighbor link across a channel,
# the views against the layout at each port group, the drop at the measured window's power, and the faster
# grades' resets of minimum length and the tall grade's self-test at 833 ps. They read the layouts and sign-off
# outputs that make signoff leaves, and start neither.

INTEGRATION_RELEASES = eco2 sfast

INTEGRATION_CHECKS = $(foreach release,$(INTEGRATION_RELEASES),link-$(release) link-$(release)-written ports-$(release) \
  drop-$(release)) fast-reset-min-833 sfast-reset-min-833 fast-selftest-833

INTEGRATION_FAULTS = $(foreach release,$(INTEGRATION_RELEASES),link-$(release)-faults ports-$(release)-faults \
  drop-$(release)-faults) fast-reset-min-833-faults sfast-reset-min-833-faults fast-selftest-833-faults

.PHONY: integration-views integration-check integration-faults $(INTEGRATION_RELEASES:%=link-%-written)

# release 1.2's LEF is compared with its base's, so the base's views come first
integration-views:
	$(MAKE) --no-print-directory handoff handoff-check RELEASE=spare
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-faults RELEASE=eco2
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-faults RELEASE=sfast

# the sign-off's drop at the two worst phases of the faster grade's sweep of release 1.1's row, which its own
# drop run at the window's power is corrected by
INTEGRATION_SFAST_PHASES = 4:0 96:0

# every check runs, and the target fails if one of them did
integration-check: integration-views
	$(MAKE) --no-print-directory sfast-phase-sweep SFAST_PHASES="$(INTEGRATION_SFAST_PHASES)"
	status=0; for check in $(INTEGRATION_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "integration-check: $$check failed"; status=1; }; \
	done; exit $$status

integration-faults: integration-views
	status=0; for check in $(INTEGRATION_FAULTS); do \
	  $(MAKE) --no-print-directory $$check || { echo "integration-faults: $$check did not fail as it should"; status=1; }; \
	done; exit $$status

# the pair by the writer's own views, which leave out the sending slice's OCV, so the rule on the view's error
# must fail on every figure
$(INTEGRATION_RELEASES:%=link-%-written): link-%-written:
	$(MAKE) --no-print-directory link-$* LINK_VIEWS=written > build/link/$*/written.log 2>&1; \
	  status=$$?; grep '^[A-Z]' build/link/$*/written.log | grep -v '^PASS'; test $$status -ne 0
	grep -q '^link check: FAIL' build/link/$*/link_written.txt
	test $$(grep -c '^FAIL model minus flat, ' build/link/$*/link_written.txt) -eq 6
	@echo "link-$*-written: every figure by the written views reads over 1 ps above flat"
