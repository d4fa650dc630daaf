e8f9cbbf4d136d0bf995c8b69115aaf1fde92d60d89ea6cb452d02d4824d42ff  run closure-6
