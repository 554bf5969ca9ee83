528856a774be54d98660c9b81ab2ab897ffd1f1a3089da351fbaf354c7705a5d  build/flow/eco3.def
e594fd222b0cdf10a9ecb82768390a5e940b0184c66a34dcec25d3c609dbb24a  build/eco4/start/views/expander.v
