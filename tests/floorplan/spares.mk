# spare cells: clusters of seven, tied low but for the set and reset
export SPARE_REACH = 10
export SPARE_KINDS = flop DFFHQNx1 1 floprst DFFASRHQNx1 1 inv INVx1 2 \
  nand NAND2x1 1
export SPARE_TIE_LOW = TIELOx1
export SPARE_TIE_HIGH = TIEHIx1
