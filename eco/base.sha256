# Release 1.2's routed layouts and partition views (run r16 at commit 2a083e5): sha256,
# GDS by scripts/gds_hash.py with the dates set to zero; written from r16's build folder
18a9e89c704e4f98bf09075b2d9c1b3e4284dcfb68f8887e39de25db8e4071fc  build/tabla_eq/final.def
502fe59dc0c00980fdb6ddf824183984ad9868acab83f8ea8cfb9276e2d79fe5  build/tabla_eq/final.gds
d9b7832c4827182e360d99cf768d6704928ecdb733f6723bde685df8498b05a3  build/eq_band/final.def
73f2883938bfa98948e6787ebe703504e6ec69c74f1ee2245732c4fc92a52bb9  build/eq_band/final.gds
038355609e0fbd6e3b18858a73ee296f8a1b5cc473a618d2da7ebfc9779bcef8  build/eq_band/views/eq_band.lef
ef2362fee41a3dde5044ba2de7adb016a6f94df45a1c32dfeda5bca48b1562d8  build/eq_band/views/eq_band_grid.lef
1d562fd28a653215b931ef3f98b00ea58bf61d43b288b74a63b84f774fb06e04  build/eq_band/views/eq_band.v
925c9845328e34a7c05134f98103fd9f82195898cc6898d38cb4d6dcc2218c98  build/eq_band/views/eq_band.spef
26a14f12ed59a5126826e2fbc4437cab99e73c6b8eb76b0c44822036d5d9667d  build/eq_band/views/eq_band_SS.lib
4a9445a8e1068861a2f81ef03e927588b4398e8498aadc8c6e7c6833bb982715  build/eq_band/views/eq_band_FF.lib
24e5371c72c7c17e8df2cb7438b113ea44b132fee4be3a55835353dbc0395266  build/eq_band/views/eq_band_TT.lib
