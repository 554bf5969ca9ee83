a734ab238c7ccc738c58e35e14bc39b3ff7a15346cddbc0de3b0c2ca4aa4fd7d  build/flow/eco.def
1f1fd6366b3c14aae0c9df5d8120244af1d0e22738e9e969dd4bf5807b8a3ca3  build/eco2/start/views/expander.v
