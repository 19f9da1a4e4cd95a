# Port comparison of tabla_eq against a reference version of the RTL. The
# reference is e44533d, release 1.3's function with its metal fix folded
# into the RTL and no clock gate of release 2.0 yet.
PORT_COMPARE_DIR ?= build/port_compare
PORT_COMPARE_REF ?= e44533d
PORT_COMPARE_RTL ?= rtl
PORT_COMPARE_PATCH ?=
PORT_COMPARE_RUNS ?=
PORT_COMPARE_JOBS ?= 8

.PHONY: port-compare

port-compare:
	python3 tests/port_compare/port_compare.py --out $(PORT_COMPARE_DIR) --reference $(PORT_COMPARE_REF) \
	  --rtl $(PORT_COMPARE_RTL) --jobs $(PORT_COMPARE_JOBS) --patch '$(PORT_COMPARE_PATCH)' --runs '$(PORT_COMPARE_RUNS)'
