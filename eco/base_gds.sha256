5770a3510abfcaa796deb8b7e36f99709bb648ecb706737a341c8f7fbf64ebfb  build/xhc_engine/final/xhc_engine.gds
