# Kourou-RSD reference model
