f69f9aead9681ec81ad87542742a110eb8ced169c0229fe97a4b034836e038e1  build/flow/eco2.def
e594fd222b0cdf10a9ecb82768390a5e940b0184c66a34dcec25d3c609dbb24a  build/eco3/start/views/expander.v
