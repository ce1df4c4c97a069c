include tools/tools.mk
include flow/flow.mk
include tools/dft.mk
include model/model.mk
