a9eb087f04df7d67c9da854ce3d9dcf866140c89830efd0d4d2c412b6c6b5b26  build/xhc_engine/final/xhc_engine.def
