# speed grade
# GRADE is empty for the 800 MHz grade and 900 for the 900 MHz grade (make
# GRADE=900 ...). Both grades are built from the same RTL. The clock period,
# which every constraint and budget is derived from, and the build folders of
# both levels follow from it.
GRADE ?=
GRADE_MHZ = $(or $(GRADE),800)
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
export SCHED_PERIOD_PS := $(shell echo $$((1000000 / $(GRADE_MHZ))))

# how far ahead of the top's own mean clock arrival the top's constraints
# hold the pull inputs while the slices are timing views: no less than flat
# timing of the grade shows between the top's mean and the block's (Budgets,
# "Port budgets")
PULL_HOLD_PS_800 = 60
PULL_HOLD_PS_900 = 10
export SCHED_PULL_HOLD_PS := $(PULL_HOLD_PS_$(GRADE_MHZ))

# every stage's checksum takes these, since the constraints read them
GRADE_SETTINGS = SCHED_PERIOD_PS SCHED_PULL_HOLD_PS

SLICE = build/sched_slice$(GRADE_SUFFIX)
TOP = build/sched_top$(GRADE_SUFFIX)

# the grade's design files
GRADE_SLICE_DESIGN = $(if $(GRADE),designs/sched_slice$(GRADE_SUFFIX).json,designs/sched_slice.json)
GRADE_TOP_DESIGN = $(if $(GRADE),designs/sched_top$(GRADE_SUFFIX).json,design.json)

# the grade's sign-off configurations
SLICE_CONFIG = signoff/sched_slice$(GRADE_SUFFIX).toml
TOP_CONFIG = signoff/sched_top$(GRADE_SUFFIX).toml
