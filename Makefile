include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include tools/dft.mk
include tools/power.mk
include tools/bench.mk
include eco/eco.mk
include revc/revc.mk
include rev3/rev3.mk
include grade/grade.mk
include grade/lp.mk
include grade/compact.mk
include grade/64k.mk
include tools/revb_bench.mk
include tools/revc_bench.mk
include tools/bench_64k.mk
include tools/rev3_bench.mk
include flow/handoff.mk
include tools/equivalence.mk
include model/model.mk

.PHONY: ci signoff
ci:
	scripts/ci

# the level from a clean checkout to GDS, the project's own checks and the whole sign-off; outside CI
signoff:
	scripts/signoff
