2fc0d1e8b1c07dd40d9f37f512b466f69ebd6b622da27b57aba559a94403bc0c  build/ni_tile/final/ni_tile.def
55cf19f26721d96c969bd9b0a0bfd8611f10e5b848a5e819317038ae0116ece0  build/ni_tile/final/ni_tile.v
27fda82452ab9c57a5173a6a208ee856b03bb2f28f772dda6a5ad8dd5e22e958  build/amethyst_ni/final/amethyst_ni.def
2b95c623000a082ebb09173dfcdf3694038424c7df9678a9edfeda667fac7a70  build/amethyst_ni/final/amethyst_ni.v
