# PARAM bits 23:20 read as revision 1 (tests/eco/param_revision.patch)
# Bit 20 of the read data keeps its ERR_ADDR term and also rises on a read of PARAM. net1268 is the
# buffered read strobe, _038140_ the PARAM decode of phase_addr and net6120 the old AND3 output, as
# named in the routed build of release 2.0. Another layout run names its buffers differently.
gate ao22 A1=net1268 A2=_038140_ B1=net6120 B2=net6120 Y=eco_param_revision
pin output6120/A eco_param_revision
