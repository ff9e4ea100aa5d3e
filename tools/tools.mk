# TOOL CHECK
# Every tool that the flow, the benches or the sign-off run call must be on PATH.
TOOLS := python3 verilator poppy gatesyn laypnr openroad eqcheck signoff klayout

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; echo "found $$tool"; done
