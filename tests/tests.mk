# Surat-MSM: the project's own tests and the sign-off function checks, for
# `make ci` (the README's test command; .ci/run calls it). Included by the
# project's Makefile, which sets ROOT.

CI_JOBS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: ci test-model test-bench test-lanes test-units test-flat-summary signoff-function signoff-function-msm_tile signoff-function-surat_msm

# Python model, its hand-worked cases and the committed vectors.
test-model:
	cd $(ROOT) && python3 -m pytest -q tests/test_model.py

# The nine bench runs at the package's LANES, with Verilator, outside sign-off.
test-bench:
	cd $(ROOT) && python3 tests/run_bench.py --threads $(CI_JOBS)

# The bench at the other accepted lane counts, and the interval ceil(48/LANES).
test-lanes:
	cd $(ROOT) && python3 tests/test_lanes.py --threads $(CI_JOBS)

# Sign-off's function checks at each level (design, bench, coverage, mutants).
signoff-function: signoff-function-surat_msm signoff-function-msm_tile
signoff-function-surat_msm:
	cd $(ROOT) && signoff run signoff/surat_msm.toml --only design,bench,coverage,mutants -j $(CI_JOBS) --out $(SIGNOFF_OUT)/function-surat_msm
signoff-function-msm_tile:
	cd $(ROOT) && signoff run signoff/msm_tile.toml --only design,bench,coverage,mutants -j $(CI_JOBS) --out $(SIGNOFF_OUT)/function-msm_tile

test-units:
	cd $(ROOT) && python3 -m pytest -q tests/test_units.py

# The flat timing summary's checker (flow/lib/flat_summary.py) on planted
# results: a skew of 150 ps and a missing section must fail.
test-flat-summary:
	cd $(ROOT) && python3 -m pytest -q -p no:cacheprovider tests/test_flat_summary.py

# The table of runs (runs/runs.csv) against the run records (runs/records/index.py), and the
# checker on planted bad tables (tests/cases/runs_table).
.PHONY: test-runs-table
test-runs-table:
	cd $(ROOT) && python3 -m pytest -q -p no:cacheprovider tests/test_runs_table.py

# The power breakdown's script on planted inputs (tests/cases/power_breakdown).
.PHONY: test-power-breakdown
test-power-breakdown:
	cd $(ROOT) && python3 -m pytest -q -p no:cacheprovider tests/test_power_breakdown.py

ci: test-model test-bench test-lanes test-units checks-test test-flat-summary test-runs-table test-targets test-flat-views test-handoff-views test-power-breakdown test-fourstate signoff-function ci-synth-early
