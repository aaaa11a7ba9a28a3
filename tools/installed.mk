# tools that the project's make targets call
PROJECT_TOOLS = signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout tclsh python3

.PHONY: tools-present
tools-present:
	@missing=""; \
	for tool in $(PROJECT_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi
