# ==========================================================================
# grade.mk    Speed grade of a build: levels, folders and core period
# ==========================================================================
#
# Tern-SA architecture plan, section 12: the 1.0 GHz grade is a second
# implementation of the same RTL, floorplan, pins, power grid, clock plan,
# scan chains and modes. The core period of the functional mode is the one
# value that differs. GRADE selects the grade of every flow, view, release
# and check target; the top Makefile runs the two grades as two makes.
#
#   GRADE=900   tern_sa and tern_pair, core_clk at 1.111 ns (the default)
#   GRADE=1ghz  tern_sa_1ghz and tern_pair_1ghz, core_clk at 1.000 ns

GRADE ?= 900

ifeq ($(GRADE),900)
SA_LEVEL     := tern_sa
PAIR_LEVEL   := tern_pair
CORE_PERIOD  := 1111
GRADE_SUFFIX :=
else ifeq ($(GRADE),1ghz)
SA_LEVEL     := tern_sa_1ghz
PAIR_LEVEL   := tern_pair_1ghz
CORE_PERIOD  := 1000
GRADE_SUFFIX := _1ghz
else
$(error GRADE is 900 or 1ghz, not "$(GRADE)")
endif

# The functional SDC of both levels reads the core period in ps from the
# environment and stops when it is unset (constraints/tern_sa_func.sdc).
export TERN_CORE_PERIOD := $(CORE_PERIOD)

# Committed hand-off views of the grade, and its Liberty library names
# (tern_sa_ss and so on at 900 MHz, tern_sa_1ghz_ss at 1.0 GHz).
COMMITTED_VIEWS := views$(GRADE_SUFFIX)
export TERN_LIBRARY := $(SA_LEVEL)
