from model.aes import Aes
from model.framer import Framer
from model.gcm import Gcm

__all__ = ["Aes", "Framer", "Gcm"]
