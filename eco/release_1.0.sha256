264610bcfb64b8cc98f3bacfc8fc1a8f2e5506a1bfead4eeaef7a1b4f7707ead  build/coadd/eco/coadd.def
414b36b5bfb462552ceb670e628c598b0b567c118b15ca88daaabe0f69b9817c  build/coadd/eco/coadd.odb
