cdd22625a1501c53002a6c265d24c6d1cfe20b7e203e2d6b3fba63b3bf61641f  DEF of release 1.2's final database (commit 9d3ab0d), as the metal-only change's stage writes it from the start
