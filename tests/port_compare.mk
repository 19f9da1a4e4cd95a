# Port comparison of tabla_eq against a reference version of the RTL. The
# reference is e44533d, release 1.3's function with its metal fix folded
# into the RTL and no clock gate of release 2.0 yet, with the mends of
# releases 2.1 (region boundaries, read data through a core reset, BIST status
# order) and 2.2 (acknowledges kept through a core reset) applied. PORT_COMPARE_REF_PATCH= compares with 1.3's function alone.
PORT_COMPARE_DIR ?= build/port_compare
PORT_COMPARE_REF ?= e44533d
PORT_COMPARE_REF_PATCH ?= tests/port_compare/reference_mends.patch
PORT_COMPARE_RTL ?= rtl
PORT_COMPARE_PATCH ?=
PORT_COMPARE_RUNS ?=
PORT_COMPARE_JOBS ?= 8

.PHONY: port-compare

port-compare:
	python3 tests/port_compare/port_compare.py --out $(PORT_COMPARE_DIR) --reference $(PORT_COMPARE_REF) \
	  --rtl $(PORT_COMPARE_RTL) --jobs $(PORT_COMPARE_JOBS) --patch '$(PORT_COMPARE_PATCH)' \
	  --reference-patch '$(PORT_COMPARE_REF_PATCH)' --runs '$(PORT_COMPARE_RUNS)'
