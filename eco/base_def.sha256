fd82a102c85b8e1aba6493da0c4a7bc45356d6e3954a5b83a189fac35081107d  release 1.4 (run closure-4)
