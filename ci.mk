# Integration checks run on every landing
#
# make ci: the sign-off command's lock, design and bench checks on both
# levels of the current RTL, coverage and mutants on the top, the
# partition's full flow through detailed placement with its gate,
# equivalence of that netlist with the RTL, early sign-off on both levels
# of the full flow, and the floorplan and scan target check with its
# self-test. The early check of the top reads the full flow's partition
# views, since the release's come from make start.

CI_OUT := build/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-flow ci-equiv ci-early ci-floorplan gate-selftest

ci: ci-function ci-flow ci-equiv ci-early ci-floorplan
	@echo "ci: PASS"

# Bench and design checks, coverage and mutants
# The top's mutants and coverage take in every module, the partition's RTL
# included, so the partition's own draw is left to make signoff, which
# keeps this target near 20 minutes.
ci-function:
	signoff run signoff/dla_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function_dla_top
	signoff run signoff/dla_link.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_dla_link

# Partition flow through placement, and its gate
ci-flow: gate-dla_link gate-selftest

gate-%: build/%/6_dpl.odb
	@$(call gate_command,$*)

# Each bad constraint file must fail the gate
gate-selftest: build/dla_link/6_dpl.odb
	@for case in tests/cases/gate/*.sdc; do \
	  if $(MAKE) --no-print-directory gate-dla_link SDC_dla_link=$$case > $(CI_OUT)/gate_$$(basename $$case .sdc).log 2>&1; then \
	    echo "gate self-test: $$case passed the gate"; exit 1; \
	  fi; \
	  echo "gate self-test: $$case fails the gate as it should"; \
	done

# Equivalence of the placed partition netlist with the RTL
ci-equiv: equiv-dla_link

# Early sign-off: the partition's placed DEF, the top's synthesized netlist
ci-early: build/dla_link/6_dpl.odb views-dla_link build/dla_top/1_synth.v
	signoff run signoff/dla_link.toml --early build/dla_link/6_dpl.def -j $(CI_JOBS) --out $(CI_OUT)/early_dla_link
	signoff run signoff/dla_top.toml --early build/dla_top/1_synth.v -D link=build/dla_link -j $(CI_JOBS) \
	  --out $(CI_OUT)/early_dla_top

# Floorplan and scan targets of the placed partition
ci-floorplan: build/dla_link/6_dpl.odb
	$(MAKE) --no-print-directory check-floorplan-dla_link
	$(MAKE) --no-print-directory check-floorplan-selftest CHECK_PLACED_LEVELS=dla_link

$(shell mkdir -p $(CI_OUT))
