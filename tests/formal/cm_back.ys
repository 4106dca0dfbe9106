# -----------------------------------------------------------------------------
# cm_back.ys
# Which registers of a mutated u_common_mode have a next-state function other
# than the original's
# -----------------------------------------------------------------------------
#
# tests/formal/run.sh writes @SRC@ (its source folder) and @MUTANT@ (the
# renamed mutant) into a copy of this script. Signals of the same name in the
# two modules are paired (equiv_make), and each pair is proved equal from the
# pairs that feed it (equiv_simple, one clock step): a register pair is then
# proved when its next-state function is the same function of paired
# registers and inputs. equiv_status lists the pairs left unproved, which are
# the registers whose function the mutant changes.

read_slang --top evp_common_mode --top evp_common_mode_mutant @SRC@/clock_gate_comb.sv @SRC@/evp_clock_gate.sv @SRC@/evp_common_mode.sv @MUTANT@
proc
opt_clean
memory_map
opt_clean
async2sync
equiv_make evp_common_mode evp_common_mode_mutant pair
hierarchy -top pair
equiv_simple -seq 1
tee -o /dev/stdout equiv_status
