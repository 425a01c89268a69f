# written by base_digest.py from build/coadd/eco/coadd.def (design coadd)
units               1 b854f5705336b882c3e775cfc7c21486f53ffb8c0ffd4869f5b7143dd21edb7b
components     241840 e420358489170b047a7f86879226bd09112bce538186b9553bc32ba8d5e54a4d
TopMetal1         116 8eb8b08bcf48e3202d40e0e70b924db53115659545b73b2ecb4dc51f1e5c9a96
TopVia1         53277 296973e9df6b0f48b1c32cfb26f188033a488ee6e9c9a2d37b3bfdf5d10d95a7
pins              116 6979e91738ea029e01a98c278ffb0e9528fae20ec0a84bad52548b4d4fb8b48c
