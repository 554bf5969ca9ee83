a1aa655a2bf37fa590ec6e04f941fa57ad6e73233006c4c50c3e377bf09aadac  build/flow/final.def
4884b694b9d3bd86916f0c50da2ebf33ceb85b7982c185230420b5a73ecc5451  build/eco1/start/views/expander.v
