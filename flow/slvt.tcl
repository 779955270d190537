# SLVT and RVT twins of the cells, which only the ECO stage swaps in
set corner_suffixes {slow SS fast FF}
foreach corner $corners {
  foreach lib {AO_SLVT_%s_nldm_211120 INVBUF_SLVT_%s_nldm_220122 OA_SLVT_%s_nldm_211120 SIMPLE_SLVT_%s_nldm_211120
      AO_RVT_%s_nldm_211120 INVBUF_RVT_%s_nldm_220122 OA_RVT_%s_nldm_211120 SIMPLE_RVT_%s_nldm_211120} {
    read_liberty -corner $corner \
      $platform/lib/NLDM/asap7sc7p5t_[format $lib [dict get $corner_suffixes $corner]].lib.gz
  }
  read_liberty -corner $corner \
    $platform/lib/NLDM/asap7sc7p5t_[format SEQ_RVT_%s_nldm_220123 [dict get $corner_suffixes $corner]].lib
}
