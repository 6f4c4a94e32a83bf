# Test command of the README: reference model, bench and early sign-off on
# both levels, and the partition's flow through global placement

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test model-test function-rsc_port function-rsc_top early-rsc_port early-rsc_top
test: model-test function-rsc_port function-rsc_top ci-flow early-rsc_port early-rsc_top

model-test:
	python3 model/test_model.py

# Mutants and coverage are drawn from the top's RTL, which holds the
# partition's too, so they run at the top alone to save about 14 minutes.
function-rsc_top:
	signoff run signoff/rsc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_rsc_top_function

function-rsc_port:
	signoff run signoff/rsc_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_rsc_port_function

early-rsc_port: ci-flow
	signoff run signoff/rsc_port.toml --early $(call results,rsc_port)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/ci_rsc_port_early

# CI synthesises the top against the placed partition's views, since the
# routed partition takes hours.
early-rsc_top: ci-flow
	$(MAKE) --no-print-directory synth-rsc_top ABSTRACT_SOURCE=3_place
	signoff run signoff/rsc_top.toml --early $(call results,rsc_top)/1_2_yosys.v --out $(SIGNOFF_OUT)/ci_rsc_top_early
