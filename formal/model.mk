# Murphi models of the path switch and the context pipe

MURPHI_MODELS := path_switch context_pipe
MURPHI_BUILD ?= build/murphi
PATH_SWITCH_FAULTS := 1 2 3 4 5 6
CONTEXT_PIPE_FAULTS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18

.PHONY: model model-faults

model:
	@for name in $(MURPHI_MODELS); do \
	  MURPHI_BUILD=$(MURPHI_BUILD) sh formal/murphi/check.sh $$name || exit 1; \
	done

model-faults:
	@for fault in $(PATH_SWITCH_FAULTS); do \
	  MURPHI_BUILD=$(MURPHI_BUILD) sh formal/murphi/check.sh path_switch $$fault || exit 1; \
	done
	@for fault in $(CONTEXT_PIPE_FAULTS); do \
	  MURPHI_BUILD=$(MURPHI_BUILD) sh formal/murphi/check.sh context_pipe $$fault || exit 1; \
	done
