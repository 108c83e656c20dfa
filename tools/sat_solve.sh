#!/bin/bash
# usage: sat_solve.sh FORMULA.cnf PROOF.lrat
# The equivalence checker's own SAT solver: exit 20 when the formula is
# unsatisfiable (with its proof), 10 with a solution.
exec eqcheck sat "$1" "$2"
