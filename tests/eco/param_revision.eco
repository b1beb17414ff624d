# PARAM bits 23:20 read as revision 1 (tests/eco/param_revision.patch)
# Bit 20 of the read data keeps its ERR_ADDR term and also rises on a read of PARAM. net1092 is the
# buffered read strobe, _013901_ the PARAM decode of phase_addr and net5297 the old AND3 output, as
# named in the routed build with spare cells. Another layout run names its buffers differently.
gate ao22 A1=net1092 A2=_013901_ B1=net5297 B2=net5297 Y=eco_param_revision
pin output5297/A eco_param_revision
