.. ===========================================================================
.. sizing.rst: choice of NORM_CHANNELS
.. ===========================================================================

===================================
Sizing: NORM_CHANNELS
===================================

The sizing parameter ``NORM_CHANNELS`` sets the normalizer lanes, 2 to 4. The
synthesized counts at both ends of the range are listed below (ORFS
synthesis, same settings, RTL of commit ``c3a3385``).

==============  ===============  ============================  ===========
NORM_CHANNELS   Run              Synthesized standard cells    Placed
==============  ===============  ============================  ===========
4               synth-3          52,564                        51,188 (place-3)
2               synth-nc2        45,898                        not placed
==============  ===============  ============================  ===========

Four lanes are kept. The single-probe rate of one texel per cycle needs a
normalizer that takes one entry per cycle, which only four lanes give (two
lanes give one texel every second cycle, and three are built as two). The
placed count at four lanes, 51,188 without taps, also lies nearest the
estimate of 52,000. The two-lane netlist was synthesized only.
