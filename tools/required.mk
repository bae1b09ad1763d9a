# REQUIRED TOOLS
# The flow's own tools and the open ones that the make targets call; a
# missing one stops the run before anything is built.
REQUIRED_TOOLS := signoff gatesyn laypnr poppy eqcheck openroad verilator yosys sby yosys-smtbmc yices-smt2 python3 tclsh

.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "required tool $$tool is not installed"; exit 1; }; \
	done
	@echo "required tools found"
