# Surat-MSM: four-state (0/1/X/Z) check of the RTL in Icarus Verilog, at both levels
# (tests/fourstate/fourstate.py; doc/fourstate.rst). Included by the project's Makefile, which
# sets ROOT.
#
#   make fourstate-tile     msm_tile alone, with traffic from the unit tile vectors
#   make fourstate-top      surat_msm (eight tiles, the SRAM models) with traffic, with the
#                           checker's deposits on the top's registers without reset
#   make fourstate-strict   surat_msm without the deposits (shows where they are needed)
#   make fourstate-test     the good runs and the cases that must fail (pytest)
#   make test-fourstate     fourstate-tile, fourstate-top and fourstate-test (make ci)
#
# Yosys, iverilog and vvp run on the CPUs in FOURSTATE_CPUS. Work folders: build/fourstate/.

FOURSTATE_CPUS ?= 12-14

.PHONY: test-fourstate fourstate-tile fourstate-top fourstate-strict fourstate-test

fourstate-tile:
	cd $(ROOT) && python3 tests/fourstate/fourstate.py tile --cpus $(FOURSTATE_CPUS)

fourstate-top:
	cd $(ROOT) && python3 tests/fourstate/fourstate.py top --cpus $(FOURSTATE_CPUS)

fourstate-strict:
	cd $(ROOT) && python3 tests/fourstate/fourstate.py top --no-deposits --cpus $(FOURSTATE_CPUS) \
	  --work build/fourstate/strict

fourstate-test:
	cd $(ROOT) && FOURSTATE_CPUS=$(FOURSTATE_CPUS) python3 -m pytest -q -p no:cacheprovider tests/test_fourstate.py

test-fourstate: fourstate-tile fourstate-top fourstate-test
