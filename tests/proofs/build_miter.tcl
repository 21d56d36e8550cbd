# ------------------------------------------------------------------
# build_miter.tcl
# Miter of a design cut against its mutant copy
# ------------------------------------------------------------------

# Settings from the environment
set top         $::env(PROOF_TOP)
set files       $::env(PROOF_FILES)
set library     $::env(PROOF_LIBRARY)
set lanes       $::env(PROOF_LANES)
set original    $::env(PROOF_ORIGINAL)
set mutant      $::env(PROOF_MUTANT)
set conditional $::env(PROOF_CONDITIONAL)
set miter       $::env(PROOF_MITER)

# ------------------------------------------------------------------
# One copy of the cut
# ------------------------------------------------------------------

proc read_copy {sequencer copy} {
  global top files library lanes conditional

  yosys design -reset
  yosys read_verilog -sv -lib {*}$library
  yosys read_slang --top $top -G LANES=$lanes --ignore-assertions {*}$files $sequencer
  yosys hierarchy -top $top
  yosys proc
  yosys memory_map
  yosys opt_clean

  # The lanes' flops move from the gated clock to the core clock, enabled
  # by the gate's latch input. The latch is open while the clock is low,
  # so the enable that counts is its value just before the rising edge.
  yosys formalff -declockgate
  yosys opt_expr -mux_undef
  yosys opt_dff
  yosys opt_clean
  yosys select -assert-none t:\$*dff* t:\$*latch* t:\$ff %u %u w:clk {%x:+[CLK]} %d

  # Macros cut out: outputs become inputs, inputs become outputs
  yosys flatten
  yosys expose -evert $top/t:RM_IHPSG13_*

  # Multipliers cut out the same way, so that the solver never compares two
  # multipliers. Their outputs are named after the registers they load,
  # which pairs them between the copies.
  yosys autoname t:\$mul {%x:+[Y]}
  yosys expose t:\$mul {%x:+[A,B]} t:\$mul %d
  yosys expose -input t:\$mul {%x:+[Y]} t:\$mul %d
  yosys opt_clean
  yosys select -assert-none t:\$mul

  # Every register compared, but those the cut compares under a condition
  set excluded {}
  foreach register $conditional {
    set pattern [string map {[ ? ] ?} $register]
    yosys select -assert-min 1 $top/w:$pattern
    lappend excluded $top/w:$pattern %d
  }
  yosys expose -dff $top/w:* {*}$excluded
  yosys opt_clean

  yosys rename $top $copy
  yosys design -save $copy
}

read_copy $original gold
read_copy $mutant gate

# ------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------

# Both copies take one free value for each input name, and every output
# is compared in every cycle. The rest of the block reads the cut only
# through these outputs and feeds it only through these inputs, so equal
# outputs in every cycle leave every other unit, and every port, equal
# too. One free value for a macro or multiplier output in both copies is
# sound because its inputs are compared as well, and while they are
# equal, the real outputs are equal.
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter
yosys write_rtlil $miter
