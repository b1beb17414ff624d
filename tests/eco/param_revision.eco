# PARAM bits 23:20 read as revision 1 (tests/eco/param_revision.patch)
# Bit 20 of the read data keeps its ERR_ADDR term and also rises on a read of PARAM. net1224 is the
# buffered read strobe, _047892_ the PARAM decode of phase_addr and net5586 the old AND3 output, as
# named in the routed build of the release 3.0 candidate (final DEF 012c8878...). Another layout run names
# its buffers differently.
gate ao22 A1=net1224 A2=_047892_ B1=net5586 B2=net5586 Y=eco_param_revision
pin output5586/A eco_param_revision
