include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include tools/dft.mk
include tools/equivalence.mk
include model/model.mk

.PHONY: ci
ci:
	scripts/ci
