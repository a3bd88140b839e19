# Fillers of each flavour that the level reads. Beside an SLVT cell the
# filler placer takes only an SLVT filler: with the LVT fillers alone the
# top's fill stopped with DPL-0050 ("No fillers found for SLVTN") in the
# first make of closure run R9.
set filler_masters {}
foreach vt $vt_flavours {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
