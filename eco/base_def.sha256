a4b085eafa667808357d1c8b15cce4237d9b505dd9ace856b49441e3efd96081  release 1.5 (run closure-5)
