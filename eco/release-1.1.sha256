6eaaed7520c8a22c354b0f2db4688b28d3bf00c60103855e9885ab6c9f8cf5da  build/flow/final.def
b0719bf6d41a779bc78b8e0a73f9dcfb986835b7925f4648fa746337216cf503  build/amber_ofu_1250/flow/final.def
