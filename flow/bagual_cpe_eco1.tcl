# ECO 1 builds the frozen top's database again, so every setting is the top's.
source flow/bagual_cpe.tcl
